// Bench runs

  // Clocks for each run: the workload wanders around the core period, the latency run
  // sweeps the phase, the others drift apart at 0.1%.
  task automatic set_clocks();
    int base;
    base = int'(period * 1000.0);
    rx_phase[0] = period * (0.05 + rng.below(900) / 1000.0);
    rx_phase[1] = period * (0.05 + rng.below(900) / 1000.0);
    case (test_name)
      "workload": begin
        rx_period_ps = '{base, base};
        rx_wander_leg[0] = 250 + rng.below(100);
        rx_wander_leg[1] = 350 + rng.below(100);
      end
      "latency": begin
        rx_period_ps = '{base - 2, base - 2};
        rx_phase[1] = rx_phase[0] + period * (rng.below(300) / 1000.0);
      end
      default: begin
        rx_period_ps = '{base - 1, base + 1};
      end
    endcase
  endtask

  // Helpers
  task automatic wait_host_idle(int timeout);
    int start;
    start = cycle;
    while (host_todo.size() != 0 || host_high_due || half_queue0.size() != 0 || half_queue1.size() != 0) begin
      @(cycle_done);
      if (cycle - start > timeout) begin
        fail($sformatf("host still has %0d items after %0d cycles", host_todo.size(), timeout));
        return;
      end
    end
  endtask

  task automatic wait_issued(logic [11:0] tag, int timeout);
    int id;
    int start;
    start = cycle;
    forever begin
      id = find_request(tag);
      if (id >= 0 && model.requests[id].issue_cycle >= 0) return;
      @(cycle_done);
      if (cycle - start > timeout) begin
        fail($sformatf("request with tag %h not issued after %0d cycles", tag, timeout));
        return;
      end
    end
  endtask

  // Send a snoop and wait until it is framed
  task automatic snoop_framed(int p, logic [41:0] a, output int s, input int timeout);
    int n;
    int start;
    n = model.snoops.size();
    snoop_from(p, a);
    start = cycle;
    s = -1;
    forever begin
      if (s < 0) begin
        for (int i = n; i < model.snoops.size(); i++) if (model.snoops[i].port == p && model.snoops[i].addr == a) s = i;
      end
      if (s >= 0 && model.snoops[s].frame_cycle >= 0) return;
      @(cycle_done);
      if (cycle - start > timeout) begin
        fail($sformatf("snoop for line %h from port %0d not sent after %0d cycles", a, p, timeout));
        return;
      end
    end
  endtask

  // Take the host's owed answer for a snoop, so that a test places it itself
  function automatic host_item_t take_answer(int s);
    host_item_t it;
    it = read_item('0);
    it.kind = ITEM_RESPONSE;
    it.entry = model.snoops[s].entry;
    it.result = model.snoops[s].result;
    foreach (host_owed[i]) begin
      if (host_owed[i].snoop == s) begin
        host_owed.delete(i);
        break;
      end
    end
    return it;
  endfunction

  function automatic host_item_t response_item(int entry, logic [1:0] result);
    host_item_t it;
    it = read_item('0);
    it.kind = ITEM_RESPONSE;
    it.entry = entry;
    it.result = result;
    return it;
  endfunction

  task automatic wait_stable_credits(int quiet_cycles);
    int last;
    int same;
    last = host_requests_sent;
    same = 0;
    while (same < quiet_cycles) begin
      @(cycle_done);
      if (host_requests_sent == last) same++;
      else begin
        same = 0;
        last = host_requests_sent;
      end
    end
  endtask

  // Sustained workload
  task automatic test_workload();
    int window;
    real start_ns;
    start_run(40000);
    configure_full();
    ports_credit(85, 24, 70, 12);
    ports_snoop(3);
    snoop_recent_percent = 40;
    host_answer_delay = 3;
    generator_alternate = 1;
    generator_on = 1;
    note("workload: traffic on");
    wait_cycles(500);
    measured_requests = 0;
    measured_lines = 0;
    measured_cycles = 0;
    start_ns = $realtime;
    measuring = 1;
    window = 4000;
    wait_cycles(window);
    measuring = 0;
    note($sformatf("workload: %0d requests and %0d lines in %0d cycles", measured_requests, measured_lines,
                   measured_cycles));
    $display("FIGURE req_per_kcycle %0d", (measured_requests * 1000 + measured_cycles / 2) / measured_cycles);
    $display("FIGURE wline_per_kcycle %0d", (measured_lines * 1000 + measured_cycles / 2) / measured_cycles);
    $display("FIGURE power_from_ns %0d", int'(start_ns));
    $display("FIGURE power_to_ns %0d", int'($realtime));
    if (measured_requests * 1000 < 999 * measured_cycles)
      fail($sformatf("workload: %0d requests in %0d cycles, below one a cycle", measured_requests, measured_cycles));
    if (measured_lines * 2000 < 999 * measured_cycles)
      fail($sformatf("workload: %0d lines in %0d cycles, below one every two cycles", measured_lines, measured_cycles));
    ports_snoop(0);
    quiesce("workload");
    check_errors("workload");
    check_status(0, 0);
  endtask

  // Unloaded latency of requests and snoops
  task automatic test_latency();
    int lone_max;
    int group_max;
    start_run(60000);
    configure_basic();
    ports_credit(100, 64, 100, 64);
    model.record_latency = 1;
    model.max_read_latency = 0;
    model.max_write_latency = 0;
    model.min_read_latency = 1000;
    model.min_write_latency = 1000;
    model.max_snoop_latency = 0;
    wait_cycles(40);

    // Requests one at a time over every phase of the forwarded clocks
    for (int i = 0; i < 96; i++) begin
      logic [41:0] a;
      a = line_for_port(i % 4);
      if ((i / 4) % 2 != 0) send_write(a); else send_read(a);
      wait_issued(next_tag - 1, 100);
      wait_cycles(3 + rng.below(9));
    end
    note($sformatf("latency: reads %0d to %0d, writes %0d to %0d cycles", model.min_read_latency,
                   model.max_read_latency, model.min_write_latency, model.max_write_latency));
    if (model.max_read_latency > 10) fail($sformatf("read latency %0d cycles, above 10", model.max_read_latency));
    if (model.max_write_latency > 11) fail($sformatf("write latency %0d cycles, above 11", model.max_write_latency));

    // Lone snoops
    lone_max = 0;
    for (int i = 0; i < 12; i++) begin
      int s;
      snoop_framed(i % 4, fresh_line(rng.below(4)), s, 50);
      if (s >= 0) begin
        if (model.snoops[s].latency > 4) fail($sformatf("lone snoop took %0d cycles, above 4", model.snoops[s].latency));
        if (model.snoops[s].latency > lone_max) lone_max = model.snoops[s].latency;
      end
      wait_cycles(20);
    end

    // Four snoops sampled at one edge
    group_max = 0;
    for (int k = 0; k < 6; k++) begin
      int n;
      int lat[$];
      n = model.snoops.size();
      for (int p = 0; p < ROOT_PORTS; p++) snoop_from(p, fresh_line(rng.below(4)));
      wait_cycles(30);
      for (int i = n; i < model.snoops.size(); i++) lat.push_back(model.snoops[i].latency);
      lat.sort();
      if (lat.size() != 4) fail($sformatf("four snoops: %0d were sent", lat.size()));
      else begin
        if (model.snoops[n].capture_cycle != model.snoops[n + 3].capture_cycle)
          fail("bench: four snoops not sampled at one edge");
        for (int i = 0; i < 4; i++) begin
          if (lat[i] < 0 || lat[i] > 4 + i) fail($sformatf("four snoops: latencies %p, above 4, 5, 6 and 7", lat));
          if (lat[i] > group_max) group_max = lat[i];
        end
      end
      wait_cycles(20);
    end
    note($sformatf("latency: lone snoop %0d, four together up to %0d cycles", lone_max, group_max));
    latency_beside_held_rounds();
    begin
      int request_max;
      request_max = model.max_read_latency > model.max_write_latency ? model.max_read_latency : model.max_write_latency;
      $display("FIGURE req_latency_cycles %0d", request_max);
      $display("FIGURE max_req_latency_cycles %0d", request_max);
      $display("FIGURE snoop_latency_cycles %0d", model.max_snoop_latency);
      $display("FIGURE max_snoop_latency_cycles %0d", model.max_snoop_latency);
    end
    model.record_latency = 0;
    quiesce("latency");
  endtask

  // Credits every cycle to one port
  task automatic test_credits();
    int port;
    int issued;
    start_run(30000);
    configure_basic();
    ports_credit(60, 16, 60, 16);
    port = 2;
    header_percent[port] = 0;
    line_percent[port] = 0;
    wait_cycles(30);

    // Fill the port with reads and writes while it returns no credit
    for (int i = 0; i < 120; i++) begin
      if (i % 3 == 0) send_write(line_for_port(port)); else send_read(line_for_port(port));
    end
    wait_host_idle(2000);
    wait_cycles(40);

    // One credit is the reserve: only a response may use it
    header_pulses[port] = 1;
    wait_cycles(30);
    if (model.requests_seen[port] != 0) fail("credits: a request issued on the reserved credit");
    begin
      int s;
      snoop_framed(port, fresh_line(0), s, 60);
      wait_cycles(40);
      if (model.responses_seen[port] != 1) fail("credits: the response did not issue on the reserved credit");
    end

    // Credits every cycle: one header a cycle, one line every two cycles
    note("credits: every cycle");
    model.strict_headers[port] = 1;
    model.strict_lines[port] = 1;
    header_percent[port] = 100;
    header_cap[port] = 255;
    line_percent[port] = 100;
    line_cap[port] = 255;
    wait_drained("credits every cycle", 2000);

    // Random credit patterns with a write stream into the draining port
    note("credits: patterns with writes streaming");
    header_percent[port] = 50;
    line_percent[port] = 50;
    header_cap[port] = 8;
    line_cap[port] = 4;
    for (int i = 0; i < 160; i++) begin
      if (i % 2 == 0) send_write(line_for_port(port)); else send_read(line_for_port(port));
    end
    wait_drained("credit patterns", 3000);
    header_percent[port] = 100;
    line_percent[port] = 100;
    for (int i = 0; i < 100; i++) begin
      if (i % 2 == 0) send_write(line_for_port(port)); else send_read(line_for_port(port));
    end
    wait_drained("credits with writes", 3000);
    model.strict_headers[port] = 0;
    model.strict_lines[port] = 0;
    credits_one_at_a_time();
    quiesce("credits");
  endtask

  // Snoops against queued requests in each stage, held requests and responses, aliases
  task automatic test_ordering();
    start_run(60000);
    configure_basic();
    ports_credit(70, 16, 70, 16);
    glitch_percent = 3;
    wait_cycles(30);
    ordering_port_queue();
    ordering_dispatch();
    ordering_sweep();
    ordering_held();
    ordering_writeback();
    ordering_reserve();
    ordering_two_snoops();
    ordering_response_dispatch(0, 0);
    ordering_response_dispatch(1, 0);
    ordering_response_dispatch(1, 1);
    ordering_review_cases();
    quiesce("ordering");
    check_errors("ordering");
  endtask

  // Snoop against a same-line read and write and an alias in the port queue
  task automatic ordering_port_queue();
    logic [41:0] a;
    logic [41:0] b;
    note("ordering: snoop against the port queue");
    header_percent[0] = 0;
    a = line_for_port(0);
    b = alias_for_port(a, 0);
    send_read(line_for_port(0));
    send_read(a);
    send_write(a);
    send_read(b);
    wait_host_idle(200);
    wait_cycles(30);
    snoop_from(1, a);
    snoop_from(3, b);
    wait_cycles(40);
    header_percent[0] = 50;
    wait_drained("snoop against the port queue", 500);
  endtask

  // Snoop against requests that wait in the dispatch queue behind a full port queue
  task automatic ordering_dispatch();
    logic [41:0] a;
    logic [41:0] b;
    note("ordering: snoop against the dispatch queue");
    header_percent[0] = 0;
    for (int i = 0; i < QUEUE_ENTRIES + 10; i++) send_read(line_for_port(0));
    a = line_for_port(1);
    b = line_for_port(0);
    send_read(a);
    send_write(b);
    wait_host_idle(500);
    wait_cycles(30);
    snoop_from(2, a);
    snoop_from(3, b);
    wait_cycles(60);
    header_percent[0] = 100;
    header_cap[0] = 64;
    wait_drained("snoop against the dispatch queue", 1500);
    header_percent[0] = 70;
    header_cap[0] = 16;
  endtask

  // Sweep the snoop's arrival across the receive, decode, dispatch and transport stages
  task automatic ordering_sweep();
    note("ordering: snoop sweep over the request pipeline");
    for (int d = 0; d < 16; d++) begin
      logic [41:0] a;
      int sent;
      a = line_for_port(d % 4);
      sent = host_requests_sent;
      if (d % 3 == 2) send_write(a); else send_read(a);
      while (host_requests_sent == sent) @(cycle_done);
      wait_cycles(d);
      snoop_from((d + 1) % 4, a);
      wait_cycles(30);
    end
    wait_drained("snoop sweep", 500);
  endtask

  // Requests sent after a snoop wait for its response; one sent after the response issues after it
  task automatic ordering_held();
    logic [41:0] a;
    int s;
    host_item_t answer;
    note("ordering: requests held behind a snoop");
    host_answer = 0;
    a = line_for_port(1);
    snoop_framed(0, a, s, 100);
    send_read(a);
    send_write(a);
    send_read(alias_for_port(a, 2));
    send_read(line_for_port(3));
    wait_host_idle(200);
    wait_cycles(40);
    if (s >= 0) begin
      answer = take_answer(s);
      host_todo.push_back(answer);
      send_read(a);
      send_write(alias_for_port(a, 3));
    end
    host_answer = 1;
    wait_drained("requests held behind a snoop", 500);
  endtask

  // A write-back with the response after its high half, in its high-half word and in its header word
  task automatic ordering_writeback();
    note("ordering: write-back against the response");
    for (int v = 0; v < 6; v++) begin
      logic [41:0] a;
      int s;
      host_item_t answer;
      host_item_t wb;
      host_answer = 0;
      a = line_for_port((v + 1) % 4);
      snoop_framed(v % 2 == 0 ? 0 : (v + 1) % 4, a, s, 100);
      if (s < 0) continue;
      answer = take_answer(s);
      wb = write_item(a);
      case (v % 3)
        0: begin
          host_todo.push_back(wb);
          send_read(line_for_port(v % 4));
          host_todo.push_back(answer);
        end
        1: begin
          host_todo.push_back(wb);
          host_todo.push_back(answer);
        end
        default: begin
          wb.with_response = 1;
          wb.entry = answer.entry;
          wb.result = answer.result;
          host_todo.push_back(wb);
        end
      endcase
      send_read(a);
      host_answer = 1;
      wait_drained("write-back", 500);
    end
  endtask

  // A response while the port queue and dispatch are full, on the reserved credit
  task automatic ordering_reserve();
    int accepted_start;
    int s;
    note("ordering: response with port 0 and dispatch full");
    header_percent[0] = 0;
    wait_drained("before the reserve case", 500);
    accepted_start = host_requests_sent - model.requests_seen[0];
    for (int i = 0; i < QUEUE_ENTRIES + DISPATCH_ENTRIES + 30; i++) send_read(line_for_port(0));
    wait_stable_credits(80);
    if (host_requests_sent - model.requests_seen[0] - accepted_start != QUEUE_ENTRIES + DISPATCH_ENTRIES ||
        host_header_credits != 0)
      fail($sformatf("port 0 full: %0d requests queued and %0d credits held, expected %0d and 0",
                     host_requests_sent - model.requests_seen[0] - accepted_start, host_header_credits,
                     QUEUE_ENTRIES + DISPATCH_ENTRIES));
    header_pulses[0] = model.header_count[0] == 0 ? 1 : 0;
    wait_cycles(5);
    snoop_framed(0, fresh_line(2), s, 100);
    wait_cycles(60);
    if (s >= 0 && model.snoops[s].issue_cycle < 0) fail("port 0 full: the response did not issue on the reserved credit");

    // The root port returns no credit while its snoop waits for the response
    hold_for_response[0] = 1;
    header_percent[0] = 40;
    snoop_recent_percent = 0;
    snoop_percent[0] = 4;
    wait_host_idle(3000);
    snoop_percent[0] = 0;
    snoop_recent_percent = 50;
    wait_drained("root port holding credits for its response", 3000);
    hold_for_response[0] = 0;
    header_percent[0] = 70;
  endtask

  // Two snoops for one line from two ports, with a held request to the line
  task automatic ordering_two_snoops();
    logic [41:0] a;
    note("ordering: two snoops for one line");
    header_percent[3] = 0;
    a = line_for_port(3);
    send_write(a);
    send_read(a);
    wait_host_idle(200);
    wait_cycles(30);
    snoop_from(1, a);
    snoop_from(2, a);
    snoop_from(2, line_for_port(0));
    wait_cycles(40);
    header_percent[3] = 70;
    wait_drained("two snoops", 500);
  endtask

  // A write-back still in dispatch behind a full port queue holds the response for its line. An extra
  // request ahead of the write-back, to another line or to an alias, puts the write-back further into
  // the dispatch queue.
  task automatic ordering_response_dispatch(int extra, bit alias_extra);
    int q;
    int s;
    logic [41:0] a;
    host_item_t answer;
    note("ordering: response while its write-back waits in dispatch");
    q = 2;
    wait_drained("before the write-back in dispatch", 1000);
    stall_port(q);
    for (int i = 0; i < QUEUE_ENTRIES; i++) send_read(line_for_port(q));
    wait_host_idle(1000);
    wait_cycles(20);
    if (model.port_queue[q].size() != QUEUE_ENTRIES)
      fail($sformatf("bench: port %0d holds %0d requests, expected %0d", q, model.port_queue[q].size(), QUEUE_ENTRIES));
    a = fresh_line(q);
    host_answer = 0;
    snoop_framed(1, a, s, 100);
    if (s >= 0) begin
      answer = take_answer(s);
      for (int i = 0; i < extra; i++) send_read(alias_extra ? alias_for_port(a, q) : fresh_line(q));
      host_todo.push_back(write_item(a));
      host_todo.push_back(answer);
    end
    host_answer = 1;
    wait_host_idle(200);

    // Longer than the port queue's count, so that a count falling without pops shows
    wait_cycles(QUEUE_ENTRIES + 120);
    header_percent[q] = 100;
    header_cap[q] = 64;
    wait_drained("write-back in dispatch", 1500);
    header_percent[q] = 70;
    header_cap[q] = 16;
  endtask

  // Four snoops sampled together with nothing pending to wait for leave within 4, 5, 6 and 7 cycles
  function automatic void check_group_latency(int n, string where);
    int lat[$];
    for (int i = n; i < model.snoops.size() && i < n + 4; i++) lat.push_back(model.snoops[i].latency);
    lat.sort();
    if (lat.size() != 4) fail($sformatf("%s: %0d of four snoops recorded", where, lat.size()));
    foreach (lat[i]) if (lat[i] < 0 || lat[i] > 4 + i) fail($sformatf("%s: snoop latencies %p, above 4, 5, 6 and 7", where, lat));
  endfunction

  // Decode, rule 4 and misses
  task automatic test_decode();
    start_run(60000);
    configure_full();
    ports_credit(80, 16, 80, 16);
    glitch_percent = 3;
    wait_cycles(30);
    decode_slow_port();
    decode_spread();
    decode_misses();
    decode_change();
    decode_stale_throughput();
    decode_alias_throughput();
    decode_bounds();
    quiesce("decode");
    check_errors("decode");
  endtask

  // One slow port with aliases and no decode change must not slow the others
  task automatic decode_slow_port();
    logic [41:0] lines[$];
    note("decode: slow port with aliases");
    ports_credit(100, 64, 100, 64);
    header_percent[0] = 3;
    for (int i = 0; i < 30; i++) begin
      lines.push_back(line_for_port(0));
      send_read(lines[i]);
    end
    wait_host_idle(500);
    model.latency_limit = 12;
    model.latency_limit_mask = 4'b1110;
    for (int i = 0; i < 300; i++) begin
      int p;
      p = 1 + i % 3;
      if (i % 2 == 0) send_read(alias_for_port(lines[i % 30], p));
      else send_write(line_for_port(p));
    end
    wait_host_idle(2000);
    wait_cycles(40);
    model.latency_limit = 0;
    header_percent[0] = 100;
    wait_drained("slow port", 2000);
    ports_credit(80, 16, 80, 16);
  endtask

  // Traffic over every window and range
  task automatic decode_spread();
    note("decode: all windows");
    for (int i = 0; i < 400; i++) begin
      logic [41:0] a;
      a = line_for_port(rng.below(4));
      if (i % 3 == 0) send_write(a); else send_read(a);
    end
    wait_drained("all windows", 3000);
  endtask

  // Misses: no window, a disabled window, no range in the chosen bridge
  task automatic decode_misses();
    logic [41:0] a;
    logic [41:0] last;
    logic [31:0] data;
    note("decode: misses");
    for (int i = 0; i < 24; i++) begin
      a = rng.line();
      case (i % 3)
        0: a[41:14] = 28'hF00_0000 + 28'(rng.below(1000));
        1: a[41:14] = 28'h900 + 28'(rng.below(256));
        default: a[41:14] = 28'h808 + 28'(rng.below(8));
      endcase
      if (model.decode(a) >= 0) fail("bench: miss line decodes");
      if (i % 2 == 0) send_write(a); else send_read(a);
      send_read(line_for_port(i % 4));
      last = a;
    end
    // The last miss is a write whose high-half word carries a read that hits
    a = rng.line();
    a[41:14] = 28'h808;
    send_write(a);
    send_read(line_for_port(1));
    quiesce("misses");
    cfg_check(12'h004);
    cfg_check(12'h005);
    cfg_check(12'h006);
    cfg_write_reg(12'h004, 32'h1234);
    cfg_check(12'h004);
    cfg_check(12'h005);
  endtask

  // A window changed with requests queued
  task automatic decode_change();
    logic [41:0] old_lines[$];
    int old_tags[$];
    int new_tags[$];
    int last_old;
    note("decode: window change with requests queued");
    header_percent[0] = 0;
    for (int i = 0; i < 200 && old_lines.size() < 8; i++) begin
      logic [41:0] a;
      a = line_in_window(0);
      if (model.decode(a) == 0) begin
        old_lines.push_back(a);
        old_tags.push_back(next_tag);
        send_read(a);
      end
    end
    wait_host_idle(300);
    wait_cycles(30);

    // Window 0 now sends each index to the other bridge
    cfg_write_reg(window_addr(0) + 6, {24'b0, 4'b1101, 3'b0, 1'b1});
    for (int i = 0; i < 4; i++) begin
      if (model.decode(old_lines[i]) == 0) fail("bench: line still decodes to port 0");
      new_tags.push_back(next_tag);
      send_read(old_lines[i]);
    end
    for (int i = 0; i < 20; i++) begin
      new_tags.push_back(next_tag);
      send_read(line_for_port(1 + i % 3));
    end
    wait_host_idle(300);
    wait_cycles(60);
    header_percent[0] = 80;
    wait_drained("window change", 1000);
    last_old = 0;
    foreach (old_tags[i]) begin
      int id;
      id = find_request(12'(old_tags[i]));
      if (id >= 0 && model.requests[id].issue_cycle > last_old) last_old = model.requests[id].issue_cycle;
    end
    foreach (new_tags[i]) begin
      int id;
      id = find_request(12'(new_tags[i]));
      if (id >= 0 && model.requests[id].issue_cycle <= last_old)
        fail($sformatf("window change: request %h issued at %0d, before the old requests finished at %0d",
                       model.requests[id].addr, model.requests[id].issue_cycle, last_old));
    end
    cfg_write_reg(window_addr(0) + 6, {24'b0, 4'b0010, 3'b0, 1'b1});
  endtask

  // After a decode change, requests to other ports pass stalled ports that hold old requests, at the
  // rule 4 check's cost of two cycles, because their lines match nothing there
  task automatic decode_stale_throughput();
    note("decode: requests past stalled ports after a decode change");
    for (int pair = 0; pair < 2; pair++) begin
      wait_drained("before the stale ports", 1000);
      stall_port(pair);
      stall_port(pair + 2);
      for (int i = 0; i < 6; i++) begin
        send_read(fresh_line(pair));
        send_read(fresh_line(pair + 2));
      end
      wait_host_idle(200);
      wait_cycles(20);
      cfg_write_reg(window_addr(2) + 6, model.reg_read(window_addr(2) + 6));
      model.latency_limit = 14;
      model.latency_limit_mask = pair == 0 ? 4'b1010 : 4'b0101;
      for (int i = 0; i < 8; i++) begin
        int p;
        p = (i % 2 == 0 ? 1 : 3) - pair;
        if (i % 3 == 0) send_write(fresh_line(p)); else send_read(fresh_line(p));
        wait_issued(next_tag - 1, 60);
        wait_cycles(2);
      end
      model.latency_limit = 0;
      ports_credit(80, 16, 80, 16);
      wait_drained("stale ports", 1000);
    end
  endtask

  // Lines at and around the bounds of window 0, moved inside window 3 with a span that crosses many
  // values of the upper address bits, so that a wrong bound sends a line through window 3. Then the
  // same for the ranges of each bridge.
  task automatic decode_bounds();
    logic [27:0] base;
    logic [27:0] limit;
    note("decode: lines at the bounds of a window");
    wait_drained("before the bounds", 1000);
    base = 28'h812_0000 + 28'(rng.below(32'h10_0000));
    limit = base + 28'h123_4567 + 28'(rng.below(32'h1000));
    cfg_write_reg(window_addr(0) + 6, 0);
    write_region(window_addr(0), base, limit, {10'(rng.next()), rng.next()}, {10'(rng.next()), rng.next()},
                 4'(rng.next()), 1);
    for (int i = 0; i < 160; i++) begin
      logic [41:0] a;
      logic [27:0] f;
      a = rng.line();
      case (i % 8)
        0: f = base - 1;
        1: f = base;
        2: f = limit;
        3: f = limit + 1;
        4: f = {limit[27:14], 14'(rng.next())};
        5: f = {base[27:14], 14'(rng.next())};
        6: f = {limit[27:16], 16'(rng.next())};
        default: f = base + 28'(rng.below(int'(limit - base) + 1));
      endcase
      a[41:14] = f;
      if (i % 3 == 0) send_write(a); else send_read(a);
    end
    wait_drained("window bounds", 2000);
    for (int b = 0; b < 2; b++) range_bounds(b);
  endtask

  // Window 0 sends every line to bridge b, whose four ranges lie apart in ascending order. Lines
  // whose upper half is one below a range's base or one above its limit must miss every range,
  // also where their lower half lies inside the bounds' lower halves.
  task automatic range_bounds(int b);
    logic [27:0] base[4];
    logic [27:0] limit[4];
    note($sformatf("decode: lines at the bounds of the ranges of bridge %0d", b));
    wait_drained("before the range bounds", 1000);
    write_region(window_addr(0), 28'h0, 28'hFFF_FFFF, model_mask(window_addr(0), 0), model_mask(window_addr(0), 1),
                 b == 0 ? 4'b0000 : 4'b1111, 1);
    for (int r = 0; r < 4; r++) begin
      base[r] = {14'(16'h800 * (r + 1) + 16'(rng.below(16'h400))), 14'(rng.next())};
      limit[r] = base[r] + 28'h4_0000 + 28'(rng.below(32'h4_0000));
      write_region(range_addr(b, r), base[r], limit[r], model_mask(range_addr(b, r), 0), model_mask(range_addr(b, r), 1),
                   4'(rng.next()), 1);
    end
    for (int i = 0; i < 64; i++) begin
      logic [41:0] a;
      logic [27:0] f;
      int r;
      r = (i / 8) % 4;
      a = rng.line();
      case (i % 8)
        0: f = {base[r][27:14] - 14'd1, base[r][13:0]};
        1: f = {base[r][27:14] - 14'd1, 14'(rng.next())};
        2: f = {limit[r][27:14] + 14'd1, limit[r][13:0]};
        3: f = {limit[r][27:14] + 14'd1, 14'(rng.next())};
        4: f = base[r] - 1;
        5: f = base[r];
        6: f = limit[r];
        default: f = limit[r] + 1;
      endcase
      a[41:14] = f;
      if (i % 3 == 0) send_write(a); else send_read(a);
    end
    wait_drained("range bounds", 2000);
  endtask

  // Mask 0 or 1 of a window or range as the model holds it
  function automatic logic [41:0] model_mask(logic [11:0] region, int k);
    logic [31:0] low;
    logic [31:0] high;
    low = model.reg_read(region + 12'(2 + 2 * k));
    high = model.reg_read(region + 12'(3 + 2 * k));
    return {high[9:0], low};
  endfunction

  // Protocol errors, stale responses, exhausted resources, drain against writes
  task automatic test_errors();
    start_run(60000);
    configure_basic();
    ports_credit(80, 16, 80, 16);
    wait_cycles(30);
    errors_protocol();
    errors_stale();
    errors_tracker();
    errors_lines();
    errors_headers();
    errors_drain_with_stream();
    errors_drain_collision();
    quiesce("errors");
    check_errors("errors");
  endtask

  task automatic errors_protocol();
    host_item_t it;
    note("errors: reserved opcodes and a write in a high-half word");
    for (int op = 3; op < 8; op++) begin
      it = read_item(line_for_port(op % 4));
      it.kind = ITEM_RESERVED;
      it.opcode = 3'(op);
      host_todo.push_back(it);
      send_read(line_for_port(op % 4));
    end
    send_write(line_for_port(1));
    it = write_item(line_for_port(2));
    it.kind = ITEM_WRITE_IN_HIGH;
    host_todo.push_back(it);
    send_read(line_for_port(3));
    send_write(line_for_port(0));
    quiesce("protocol errors");
    cfg_check(12'h007);
    cfg_write_reg(12'h007, 0);
    cfg_check(12'h007);
  endtask

  task automatic errors_stale();
    int s;
    host_item_t answer;
    note("errors: stale responses");
    host_todo.push_back(response_item(5, 2'b01));
    host_answer = 0;
    snoop_framed(1, fresh_line(2), s, 100);
    if (s >= 0) begin
      answer = take_answer(s);
      host_todo.push_back(answer);
      host_todo.push_back(answer);
    end
    host_answer = 1;
    wait_drained("stale responses", 300);
    if (s >= 0) host_todo.push_back(answer);
    quiesce("stale responses");
    cfg_check(12'h008);
    cfg_write_reg(12'h008, 0);
    cfg_check(12'h008);
  endtask

  // Every tracker entry in use, further snoops wait
  task automatic errors_tracker();
    note("errors: tracker full");
    host_answer = 0;
    ports_snoop(100);
    wait_cycles(120);
    ports_snoop(0);
    if (model.outstanding_entries() != TRACKER_ENTRIES)
      fail($sformatf("tracker: %0d entries outstanding, expected all %0d", model.outstanding_entries(), TRACKER_ENTRIES));
    check_status(TRACKER_ENTRIES, 0);

    // Each answer is followed by a read to its line, which issues after the response
    foreach (model.entry_owner[e]) begin
      int s;
      s = model.entry_owner[e];
      if (s >= 0 && model.snoops[s].issue_cycle < 0 && model.snoops[s].response_word < 0) begin
        host_todo.push_back(take_answer(s));
        if (model.decode(model.snoops[s].addr) >= 0) send_read(model.snoops[s].addr);
      end
    end
    host_answer = 1;
    wait_drained("tracker full", 1000);
    check_status(0, 0);
  endtask

  // Line credits run out when one port returns no line credit
  task automatic errors_lines();
    int accepted_start;
    note("errors: line credits exhausted");
    line_percent[1] = 0;
    accepted_start = host_writes_sent - model.lines_seen[1];
    for (int i = 0; i < DATA_SLOTS + 30; i++) send_write(line_for_port(1));
    wait_stable_credits(80);
    if (host_writes_sent - model.lines_seen[1] - accepted_start != DATA_SLOTS || host_line_credits != 0)
      fail($sformatf("line credits: %0d lines held and %0d credits held, expected %0d and 0",
                     host_writes_sent - model.lines_seen[1] - accepted_start, host_line_credits, DATA_SLOTS));
    line_percent[1] = 100;
    wait_drained("line credits", 1500);
    line_percent[1] = 80;
  endtask

  // Header credits run out when one port returns no header credit
  task automatic errors_headers();
    int accepted_start;
    note("errors: header credits exhausted");
    header_percent[3] = 0;
    accepted_start = host_requests_sent - model.requests_seen[3];
    for (int i = 0; i < QUEUE_ENTRIES + DISPATCH_ENTRIES + 30; i++) send_read(line_for_port(3));
    wait_stable_credits(80);
    if (host_requests_sent - model.requests_seen[3] - accepted_start != QUEUE_ENTRIES + DISPATCH_ENTRIES ||
        host_header_credits != 0)
      fail($sformatf("header credits: %0d requests queued and %0d credits held, expected %0d and 0",
                     host_requests_sent - model.requests_seen[3] - accepted_start, host_header_credits,
                     QUEUE_ENTRIES + DISPATCH_ENTRIES));
    header_percent[3] = 100;
    header_cap[3] = 64;
    wait_drained("header credits", 2000);
    header_percent[3] = 80;
    header_cap[3] = 16;
  endtask

  // Drains against incoming high halves at every phase
  task automatic errors_drain_collision();
    note("errors: drains against incoming writes");
    for (int k = 0; k < 3; k++) begin
      line_percent[2] = k == 0 ? 100 : 50 + 20 * k;
      header_percent[2] = 100;
      for (int i = 0; i < 120; i++) begin
        if (i % 2 == 0) send_write(line_for_port(2)); else send_read(line_for_port(k == 1 ? 2 : rng.below(4)));
      end
      wait_drained("drain collision", 2000);
    end
    line_percent[2] = 80;
    header_percent[2] = 80;

    // A backlog of lines at port 3 drains back to back
    line_percent[3] = 0;
    for (int i = 0; i < 80; i++) if (i % 2 == 0) send_write(line_for_port(3)); else send_read(line_for_port(3));
    wait_host_idle(1000);
    wait_cycles(30);
    model.strict_lines[3] = 1;
    line_percent[3] = 100;
    line_cap[3] = 255;
    wait_drained("port 3 backlog", 1000);
    model.strict_lines[3] = 0;
    line_percent[3] = 80;
    line_cap[3] = 16;
  endtask

  // Registers, enable and the control reset. Once the reset values are read, the rest runs while
  // one read is held at port 0 for the saturation of STALL_SNOOP, whose 66,000 cycles would
  // otherwise be spent waiting.
  task automatic test_control();
    start_run(100000);
    control_reset_values();
    configure_basic();
    ports_credit(70, 16, 70, 16);
    wait_cycles(30);
    model.stall_reasons_checked = 1;
    miss_first_before_resets();
    saturation_start();
    miss_first_after_resets();
    control_cases();
    miss_first_cases();
    saturation_finish();

    // Restart the traffic, which the core reset before the stall cases then cuts
    generator_on = 1;
  endtask

  task automatic control_reset_values();
    logic [31:0] id;
    note("control: reset values");
    cfg_read(12'h000, id);
    if (id !== SPEC_ID)
      fail($sformatf("ID reads %h, expected %h for the %0d windows of the specification", id,
                     SPEC_ID, SPEC_WINDOWS));
    cfg_check(12'h001);
    check_status(0, 0);
    for (int a = 4; a < 10; a++) cfg_check(12'(a));
    for (int a = 'h100; a < 'h100 + 8 * model.windows; a++) if (a % 8 != 7) cfg_check(12'(a));
    for (int a = 'h200; a < 'h240; a++) if (a % 8 != 7) cfg_check(12'(a));
  endtask

  // Control cases with a read held at port 0 behind an outstanding entry. Their requests and snoops
  // keep to the other ports and to lines whose hash the held read does not use, and every drain
  // leaves the held read and its entry.
  task automatic control_cases();
    logic [11:0] unlisted[$];

    // Every window register, and every range register of two ranges and the base and target of the rest
    note("control: read back");
    for (int a = 'h100; a < 'h100 + 8 * model.windows; a++) if (a % 8 != 7) cfg_write_reg(12'(a), rng.next());
    for (int a = 'h200; a < 'h240; a++) if (control_range_register(a)) cfg_write_reg(12'(a), rng.next());
    for (int a = 'h100; a < 'h100 + 8 * model.windows; a++) if (a % 8 != 7) cfg_check(12'(a));
    for (int a = 'h200; a < 'h240; a++) if (control_range_register(a)) cfg_check(12'(a));

    // All ones into one range shows every field's width
    for (int a = 0; a < 7; a++) begin
      cfg_write_reg(range_addr(1, 2) + 12'(a), 32'hFFFF_FFFF);
      cfg_check(range_addr(1, 2) + 12'(a));
    end

    // Unlisted and read-only addresses
    note("control: unlisted addresses");
    unlisted = '{12'h000, 12'h002, 12'h003, 12'h006, 12'h00A, 12'h0FF, 12'h107, 12'h23F, 12'h240, 12'h2FF,
                 12'h300, 12'hFFF};
    unlisted.push_back(12'h100 + 12'(8 * model.windows));
    foreach (unlisted[i]) begin
      cfg_write_reg(unlisted[i], 32'hFFFF_FFFF);
      if (unlisted[i] == 12'h002) check_status(model.outstanding_entries(), 0);
      else cfg_check(unlisted[i]);
    end
    cfg_check(12'h001);
    cfg_write_reg(12'h001, 32'hFFFF_FFFE);
    cfg_check(12'h001);

    // Credits only while enabled
    note("control: enable");
    for (int a = 'h100; a < 'h100 + 8 * model.windows; a++) if (a % 8 == 6) cfg_write_reg(12'(a), 0);
    for (int a = 'h200; a < 'h240; a++) if (a % 8 == 6) cfg_write_reg(12'(a), 0);
    configure_basic();
    ports_credit(80, 16, 80, 16);
    wait_cycles(60);
    if (host_header_credits != DISPATCH_ENTRIES || host_line_credits != DATA_SLOTS)
      fail($sformatf("enable: host holds %0d and %0d credits", host_header_credits, host_line_credits));
    cfg_write_reg(12'h001, 0);
    for (int i = 0; i < 20; i++) send_read(line_for_port(1 + i % 3));
    send_write(line_for_port(1));
    wait_host_idle(300);
    wait_drained("disabled", 500);
    wait_cycles(50);
    if (host_header_credits != DISPATCH_ENTRIES - 21 || host_line_credits != DATA_SLOTS - 1)
      fail($sformatf("enable: host holds %0d header and %0d line credits while disabled, expected %0d and %0d",
                     host_header_credits, host_line_credits, DISPATCH_ENTRIES - 21, DATA_SLOTS - 1));
    cfg_write_reg(12'h001, 1);
    cfg_check(12'h001);
    quiesce("enable");

    // Error counts
    note("control: error counts");
    begin
      host_item_t it;
      logic [41:0] a;
      a = rng.line();
      a[41:14] = 28'h3FF_FFFF;
      if (model.snoops[long_snoop].entry == 9 || model.snoops[long_snoop].entry == 11)
        fail("bench: the held read's entry is one that the stale responses use");
      send_read(a);
      it = read_item(line_for_port(0));
      it.kind = ITEM_RESERVED;
      it.opcode = 3'd7;
      host_todo.push_back(it);
      host_todo.push_back(response_item(9, 2'b11));
      quiesce("error counts");
      check_errors("error counts");
      cfg_write_reg(12'h004, 0);
      cfg_write_reg(12'h007, 0);
      cfg_write_reg(12'h008, 0);

      // Events right after the clears count again, because a finished write writes no more
      a[13:0] = 14'(rng.next());
      send_read(a);
      host_todo.push_back(it);
      host_todo.push_back(response_item(11, 2'b01));
      quiesce("events after the clears");
      check_errors("events after the clears");
      cfg_write_reg(12'h004, 0);
      cfg_write_reg(12'h007, 0);
      cfg_write_reg(12'h008, 0);
      check_errors("error counts cleared");
    end

    // Control reset in the middle of an access
    note("control: control reset during an access, in mid-traffic");
    ports_snoop(2);
    generator_on = 1;
    wait_cycles(100);
    for (int d = 1; d <= 5; d += 2) control_reset_during_access(d);
    cfg_check(12'h000);
    for (int a = 'h100; a < 'h108; a++) cfg_check(12'(a));
    wait_cycles(100);
    ports_snoop(0);
    quiesce("control");
    generator_on = 0;
  endtask

  function automatic bit control_range_register(int a);
    if (a % 8 == 7) return 0;
    if (a < 'h208 || a >= 'h238) return 1;
    return a % 8 == 0 || a % 8 == 6;
  endfunction

  task automatic control_reset_during_access(int edges);
    logic [31:0] data;
    logic [31:0] old_value;
    old_value = model.reg_read(window_addr(1) + 0);
    @(posedge cfg_clk);
    #1;
    cfg_write = 1;
    cfg_addr = window_addr(1) + 0;
    cfg_wdata = 32'h0ABC_DEF1;
    cfg_req = 1;
    repeat (edges) @(posedge cfg_clk);
    #2;
    rst_cfg_n = 0;
    cfg_reset_active = 1;
    cfg_req = 0;
    repeat (8) @(posedge cfg_clk);
    #1;
    rst_cfg_n = 1;
    repeat (3) @(posedge cfg_clk);
    cfg_reset_active = 0;

    // An access in the first cycle after the reset ends
    cfg_access(0, window_addr(1) + 0, 0, data);
    if (data !== old_value && data !== 32'h0ABC_DEF1)
      fail($sformatf("control reset: register reads %h, expected %h or the cut write", data, old_value));
    if (data === 32'h0ABC_DEF1) model.reg_write(window_addr(1) + 0, data);
    cfg_write_reg(window_addr(1) + 0, 32'h0000_0180);
    cfg_check(window_addr(1) + 0);
  endtask

  // Core reset alone in mid-traffic, at its minimum length
  task automatic test_reset_core();
    start_run(60000);
    configure_basic();
    ports_credit(70, 16, 70, 16);
    generator_on = 1;
    ports_snoop(2);
    wait_cycles(200);

    // Credits held and snoops outstanding at the reset
    for (int round = 0; round < 2; round++) begin
      note("reset: core reset in mid-traffic");
      header_percent[0] = 0;
      host_answer = 0;
      wait_cycles(80);
      fork
        core_reset(16, round == 0);
        begin
          wait_cycles(6);
          cfg_write_reg(window_addr(0) + 0, 28'h100);
        end
      join_any
      after_core_reset();
    end
    reset_transmit_pins();
    reset_control_access();
    ports_snoop(0);
    quiesce("core reset");
    check_errors("core reset");
  endtask

  // Accesses in the first cycle after a core reset ends
  task automatic after_core_reset();
    int start;
    host_answer = 1;
    header_pulses = '{2, 3, 2, 2};
    line_pulses = '{1, 1, 1, 1};
    header_percent = '{0, 0, 0, 0};
    line_percent = '{0, 0, 0, 0};
    ports_snoop(0);
    snoop_from(1, rng.line());
    ports_enabled = 1;
    start = cycle;
    wait_cycles(12);
    for (int p = 0; p < ROOT_PORTS; p++) begin
      int held;
      held = model.snoop_credits_total[p] - model.snoops_sent_total[p];
      if (held != SNOOP_QUEUE_ENTRIES)
        fail($sformatf("core reset: port %0d holds %0d snoop credits 10 cycles after", p, held));
    end
    cfg_check(window_addr(0) + 0);
    cfg_check(12'h001);
    configure_basic();

    // Two credits from the first cycle release one request, and one line credit one line
    model.strict_headers = '{1, 1, 1, 1};
    model.strict_lines = '{1, 1, 1, 1};
    for (int p = 0; p < ROOT_PORTS; p++) send_write(line_for_port(p));
    wait_host_idle(200);
    wait_cycles(30);
    for (int p = 0; p < ROOT_PORTS; p++) begin
      if (model.requests_seen[p] != 1 || model.lines_seen[p] != 1)
        fail($sformatf("core reset: port %0d issued %0d headers and %0d lines on the first credits", p,
                       model.requests_seen[p], model.lines_seen[p]));
    end
    model.strict_headers = '{0, 0, 0, 0};
    model.strict_lines = '{0, 0, 0, 0};
    ports_credit(70, 16, 70, 16);
    ports_snoop(2);
    generator_on = 1;
  endtask

  // Receive link resets: with port 0 full, in each cycle of a write, with a lost response
  task automatic test_reset_link();
    start_run(60000);
    configure_basic();
    ports_credit(70, 16, 70, 16);
    wait_cycles(30);
    link_port_full(0);
    link_port_full(1);
    link_write_sweep();
    link_lost_response();
    link_all_entries();
    link_response_sweep();
    link_status();
    link_flushed_responses();
    link_snoop_on_lanes();
    generator_on = 1;
    ports_snoop(2);
    wait_cycles(100);
    link_reset(0, 16, 0);
    wait_cycles(100);
    link_reset(1, 16, 1);
    wait_cycles(100);
    ports_snoop(0);
    quiesce("receive link reset");
    check_errors("receive link reset");
  endtask

  // After a link reset with port 0 full, only free space is granted
  task automatic link_port_full(int cluster);
    int writes_start;
    int lines_free;
    note($sformatf("reset: cluster %0d reset with port 0 full", cluster));
    header_percent[0] = 0;
    line_percent[0] = 0;
    wait_drained("before port 0 full", 500);
    writes_start = host_writes_sent - model.lines_seen[0];
    for (int i = 0; i < DATA_SLOTS; i++) send_write(line_for_port(0));
    for (int i = 0; i < QUEUE_ENTRIES; i++) send_read(line_for_port(0));
    wait_stable_credits(80);
    link_reset(cluster, 16, 1);
    wait_cycles(100);
    lines_free = DATA_SLOTS - (host_writes_sent - model.lines_seen[0] - writes_start);
    if (host_header_granted != 0 || host_line_granted != lines_free)
      fail($sformatf("cluster %0d reset with port 0 full: %0d header and %0d line credits granted, expected 0 and %0d",
                     cluster, host_header_granted, host_line_granted, lines_free));
    header_percent[0] = 100;
    header_cap[0] = 64;
    line_percent[0] = 100;
    wait_drained("port 0 full", 4000);
    header_percent[0] = 70;
    header_cap[0] = 16;
    line_percent[0] = 70;
    expect_idle_credits("port 0 full");
  endtask

  // A link reset in each cycle of a write's two words
  task automatic link_write_sweep();
    note("reset: link reset in each cycle of a write");
    for (int d = 0; d < 14; d++) begin
      int sent;
      logic [41:0] a;
      a = line_for_port(d % 4);
      sent = host_writes_sent;
      send_write(a);
      send_read(line_for_port((d + 1) % 4));
      while (host_writes_sent == sent) @(cycle_done);
      if (d > 0) wait_cycles(d);
      link_reset(d % 2, 16, 0);
      wait_drained("write cut by a link reset", 500);
      send_write(a);
      send_read(a);
      wait_drained("write after a link reset", 500);
    end
    expect_idle_credits("link reset in a write");
  endtask

  // A tracker entry whose response is lost in the reset is sent again and answered
  task automatic link_lost_response();
    int s;
    int resends;
    logic [41:0] a;
    note("reset: response lost to a link reset");
    host_answer = 0;
    a = line_for_port(2);
    snoop_framed(1, a, s, 100);
    send_read(a);
    send_write(alias_for_port(a, 3));
    wait_host_idle(200);
    wait_cycles(20);
    resends = model.resends_seen;
    host_answer = 1;
    fork
      link_reset(0, 16, 0);
      begin
        wait_cycles(8);
        snoop_from(3, line_for_port(0));
      end
    join
    wait_drained("lost response", 500);
    if (model.resends_seen != resends + 1) fail("lost response: the entry was not sent again");
  endtask

  // Every tracker entry is outstanding at the reset, so each entry number is sent again
  task automatic link_all_entries();
    int resends;
    note("reset: link reset with every tracker entry outstanding");
    wait_drained("before every entry", 500);
    host_answer = 0;
    for (int i = 0; i < TRACKER_ENTRIES; i++) snoop_from(i % ROOT_PORTS, fresh_line(i % ROOT_PORTS));
    wait_cycles(40);
    if (model.outstanding_entries() != TRACKER_ENTRIES)
      fail($sformatf("every entry: %0d entries outstanding, expected %0d", model.outstanding_entries(), TRACKER_ENTRIES));
    resends = model.resends_seen;
    link_reset(1, 16, 0);
    host_answer = 1;
    wait_drained("every entry sent again", 1000);
    if (model.resends_seen != resends + TRACKER_ENTRIES)
      fail($sformatf("every entry: %0d entries sent again, expected %0d", model.resends_seen - resends, TRACKER_ENTRIES));
  endtask

  // A link reset a few cycles after a response was sent
  task automatic link_response_sweep();
    note("reset: link reset with a response in flight");
    for (int d = 0; d < 10; d++) begin
      int s;
      host_answer_delay = 0;
      snoop_framed(d % 4, line_for_port(d % 4), s, 100);
      wait_cycles(d);
      link_reset(d % 2, 16, 0);
      wait_drained("response in flight", 500);
    end
    host_answer_delay = 2;
  endtask

  // STATUS shows the receive link reset
  task automatic link_status();
    note("reset: status during a link reset");
    fork
      link_reset(1, 200, 0);
      begin
        wait_cycles(30);
        check_status(0, 1);
      end
    join
    check_status(0, 0);
  endtask

  // All resets together from the start state of the run
  task automatic test_reset_all();
    start_run(60000);
    cfg_check(12'h001);
    configure_basic();
    cfg_check(12'h000);
    ports_credit(70, 16, 70, 16);
    generator_on = 1;
    ports_snoop(2);
    wait_cycles(300);
    note("reset: all resets together");
    host_answer = 0;
    fork
      begin
        @(cycle_done);
        @(posedge core_clk);
        #(0.4 * period);
        rst_rx0_n = 0;
        rst_rx1_n = 0;
        #(16 * period * 1.002);
        rst_rx0_n = 1;
        rst_rx1_n = 1;
      end
      begin
        @(cycle_done);
        @(posedge core_clk);
        #(0.4 * period);
        rst_cfg_n = 0;
        cfg_reset_active = 1;
        repeat (8) @(posedge cfg_clk);
        #0.5;
        rst_cfg_n = 1;
        repeat (3) @(posedge cfg_clk);
        cfg_reset_active = 0;
      end
    join_none
    core_reset(16, 1);
    after_core_reset();
    cfg_check(12'h000);
    wait_cycles(500);
    ports_snoop(0);
    quiesce("all resets");
    check_errors("all resets");
  endtask


  // Directed cases from the protocol models' counterexamples
  task automatic test_models();
    start_run(60000);
    configure_basic();
    ports_credit(70, 16, 70, 16);
    wait_cycles(30);
    models_no_reserve();
    models_snoop_count();
    models_response_order();
    models_host_credits();
    models_recheck();
    models_same_word();
    models_cross_check();
    models_root_holds();
    models_answer_order();
    quiesce("models");
    check_errors("models");
  endtask

  // Reads to two snooped lines with two header credits: the reserve lets a response through
  task automatic models_no_reserve();
    logic [41:0] a0;
    logic [41:0] a1;
    int s0;
    int s1;
    host_item_t answer0;
    host_item_t answer1;
    note("models: two reads behind two snoops with two header credits");
    header_percent[0] = 0;
    wait_drained("no reserve start", 500);
    header_pulses[0] = 2 - model.header_count[0] > 0 ? 2 - model.header_count[0] : 0;
    host_answer = 0;
    a0 = line_for_port(0);
    a1 = line_for_port(0);
    snoop_framed(0, a0, s0, 100);
    snoop_framed(0, a1, s1, 100);
    send_read(a0);
    send_read(a1);
    wait_host_idle(200);
    wait_cycles(20);
    if (s0 >= 0 && s1 >= 0) begin
      answer0 = take_answer(s0);
      answer1 = take_answer(s1);
      host_todo.push_back(answer0);
      host_todo.push_back(answer1);
    end
    host_answer = 1;
    wait_cycles(60);
    if (model.outstanding_entries() == 2) fail("no reserve: neither response issued on two header credits");

    // One credit at a time from here
    for (int i = 0; i < 8; i++) begin
      header_pulses[0] = 1;
      wait_cycles(20);
    end
    header_percent[0] = 70;
    wait_drained("two reads behind two snoops", 500);
  endtask

  // A snoop waits for a queued request to another line ahead of its own
  task automatic models_snoop_count();
    logic [41:0] a0;
    logic [41:0] a1;
    int s;
    note("models: snoop behind queued requests to two lines");
    header_percent[0] = 0;
    a0 = line_for_port(0);
    a1 = line_for_port(0);
    send_read(a0);
    send_read(a1);
    wait_host_idle(200);
    wait_cycles(20);
    snoop_from(1, a0);
    wait_cycles(20);
    for (int i = 0; i < 10; i++) begin
      header_pulses[0] = 1;
      wait_cycles(15);
    end
    header_percent[0] = 70;
    wait_drained("snoop count", 500);
  endtask

  // The host answers the second snoop first; the first response is ready and must not wait behind it
  task automatic models_response_order();
    logic [41:0] a0;
    logic [41:0] a1;
    int s0;
    int s1;
    host_item_t answer0;
    host_item_t answer1;
    note("models: responses answered out of order");
    header_percent[0] = 0;
    wait_drained("response order start", 500);
    host_answer = 0;
    a0 = line_for_port(0);
    a1 = line_for_port(0);
    snoop_framed(0, a0, s0, 100);
    snoop_framed(0, a1, s1, 100);
    send_read(a1);
    wait_host_idle(200);
    wait_cycles(20);
    if (s0 >= 0 && s1 >= 0) begin
      answer0 = take_answer(s0);
      answer1 = take_answer(s1);
      host_todo.push_back(answer1);
      host_todo.push_back(answer0);
    end
    host_answer = 1;
    header_pulses[0] = model.header_count[0] == 0 ? 1 : 0;
    wait_cycles(60);
    if (s0 >= 0 && model.snoops[s0].issue_cycle < 0)
      note("models: the ready response waits behind the other (order among responses is not specified)");
    header_percent[0] = 70;
    wait_drained("responses out of order", 500);
  endtask

  // Every host credit is taken by requests held behind a snoop; the answer needs no credit
  task automatic models_host_credits();
    logic [41:0] a;
    int s;
    note("models: host out of credits with a snoop outstanding");
    host_answer = 0;
    a = line_for_port(2);
    snoop_framed(1, a, s, 100);
    for (int i = 0; i < QUEUE_ENTRIES + DISPATCH_ENTRIES + 8; i++) send_read(i % 2 == 0 ? a : alias_for_port(a, 2));
    wait_stable_credits(80);
    if (host_header_credits != 0) fail("host credits: the host still holds header credits");
    host_answer = 1;
    wait_drained("host out of credits", 3000);
  endtask

  // A snoop checked while a same-line request moves from dispatch to the transport register
  task automatic models_recheck();
    note("models: snoop checked as the request leaves dispatch");
    for (int d = 6; d < 14; d++) begin
      for (int p = 0; p < ROOT_PORTS; p++) begin
        logic [41:0] a;
        int sent;
        a = line_for_port(p);
        sent = host_requests_sent;
        if (d % 2 == 0) send_read(a); else send_write(a);
        while (host_requests_sent == sent) @(cycle_done);
        wait_cycles(d);
        snoop_from((p + d) % 4, a);
        wait_cycles(25);
      end
    end
    wait_drained("recheck", 500);
  endtask

  // A write and the response in one word, the write to another port than the snoop's
  task automatic models_same_word();
    note("models: write completed in the response's word");
    for (int p = 0; p < ROOT_PORTS; p++) begin
      logic [41:0] a;
      int s;
      host_item_t answer;
      host_answer = 0;
      a = line_for_port(p);
      snoop_framed(3 - p, a, s, 100);
      if (s < 0) continue;
      answer = take_answer(s);
      host_todo.push_back(write_item(a));
      host_todo.push_back(answer);
      send_write(a);
      host_answer = 1;
      wait_drained("same word", 500);
    end

    // A read to the line in the high-half word of another write, beside the response
    note("models: read in the response's word, behind a completing write");
    for (int p = 0; p < ROOT_PORTS; p++) begin
      logic [41:0] a;
      int s;
      host_item_t answer;
      host_item_t rd;
      host_answer = 0;
      a = line_for_port(p);
      snoop_framed((p + 1) % 4, a, s, 100);
      if (s < 0) continue;
      answer = take_answer(s);
      rd = read_item(p % 2 == 0 ? a : alias_for_port(a, p));
      rd.with_response = 1;
      rd.entry = answer.entry;
      rd.result = answer.result;
      host_todo.push_back(write_item(line_for_port((p + 2) % 4)));
      host_todo.push_back(rd);
      host_answer = 1;
      wait_drained("read in the response's word", 500);
    end
  endtask

  // A held read, a decode change and a second read to the line at another port
  task automatic models_cross_check();
    logic [41:0] a;
    int s;
    host_item_t answer;
    int first;
    int second;
    note("models: decode change between two reads to a held line");
    host_answer = 0;
    a = '0;
    for (int i = 0; i < 200; i++) begin
      a = line_in_window(0);
      if (model.decode(a) == 0) break;
    end
    snoop_framed(1, a, s, 100);
    first = next_tag;
    send_read(a);
    wait_host_idle(200);
    wait_cycles(20);
    cfg_write_reg(window_addr(0) + 6, {24'b0, 4'b1101, 3'b0, 1'b1});
    second = next_tag;
    send_read(a);
    wait_host_idle(200);
    wait_cycles(20);
    if (s >= 0) begin
      answer = take_answer(s);
      host_todo.push_back(answer);
    end
    host_answer = 1;
    wait_drained("cross check", 500);
    begin
      int i1;
      int i2;
      i1 = find_request(12'(first));
      i2 = find_request(12'(second));
      if (i1 >= 0 && i2 >= 0 && model.requests[i2].issue_cycle <= model.requests[i1].issue_cycle)
        fail("cross check: the second read issued no later than the first");
    end
    cfg_write_reg(window_addr(0) + 6, {24'b0, 4'b0010, 3'b0, 1'b1});
  endtask

  // Two reads behind a snoop with credits returned one at a time
  task automatic models_root_holds();
    logic [41:0] a;
    int s;
    host_item_t answer;
    note("models: two reads to a snooped line, credits one at a time");
    header_percent[0] = 0;
    wait_drained("root holds start", 500);
    host_answer = 0;
    a = line_for_port(0);
    snoop_framed(0, a, s, 100);
    send_read(a);
    send_read(alias_for_port(a, 0));
    wait_host_idle(200);
    wait_cycles(20);
    if (s >= 0) begin
      answer = take_answer(s);
      host_todo.push_back(answer);
    end
    host_answer = 1;
    for (int i = 0; i < 8; i++) begin
      header_pulses[0] = 1;
      wait_cycles(20);
    end
    header_percent[0] = 70;
    wait_drained("root holds", 500);
  endtask

  // Random mix: credit patterns, snoops against recent lines, glitches, decode changes between phases
  task automatic test_mix();
    start_run(60000);
    configure_full();
    glitch_percent = 4;
    snoop_recent_percent = 60;
    generator_alternate = 0;
    generator_write_percent = 40;
    for (int phase = 0; phase < 4; phase++) begin
      note($sformatf("mix: phase %0d", phase));
      for (int p = 0; p < ROOT_PORTS; p++) begin
        header_percent[p] = rng.below(4) == 0 ? 5 + rng.below(20) : 40 + rng.below(61);
        header_cap[p] = 2 + rng.below(40);
        line_percent[p] = rng.below(4) == 0 ? 5 + rng.below(20) : 30 + rng.below(71);
        line_cap[p] = 1 + rng.below(20);
        snoop_percent[p] = rng.below(6);
      end
      host_answer_delay = rng.below(12);
      generator_port_mask = phase % 3 == 2 ? 4'b0001 << rng.below(4) | 4'b0001 << rng.below(4) : 4'hF;
      generator_on = 1;
      wait_cycles(500 + rng.below(300));
      generator_on = 0;
      if (phase % 2 == 1) begin
        ports_snoop(0);
        ports_credit(80, 16, 80, 16);
        quiesce("mix");
        cfg_write_reg(window_addr(1) + 6, {24'b0, 4'(rng.next()), 3'b0, 1'b1});
        cfg_write_reg(range_addr(0, 1) + 2, rng.next());
      end
    end
    generator_port_mask = 4'hF;
    ports_snoop(0);
    ports_credit(80, 16, 80, 16);
    quiesce("mix");
    check_errors("mix");
    check_status(0, 0);
  endtask

  `include "tests_ordering_cases.svh"

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "credits": test_credits();
      "ordering": test_ordering();
      "decode": test_decode();
      "errors": test_errors();
      "control": begin
        test_control();
        stall_after_control();
      end
      "reset_core": test_reset_core();
      "reset_link": test_reset_link();
      "reset_all": test_reset_all();
      "models": test_models();
      "mix": test_mix();
      "stall_snoop": test_stall_snoop();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  `include "tests_link_cases.svh"
  `include "tests_stall_cases.svh"
  `include "tests_miss_cases.svh"
  `include "tests_reset_cases.svh"
  `include "tests_latency_cases.svh"
