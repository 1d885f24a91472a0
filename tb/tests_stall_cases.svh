// Snoop stall count cases

  // Read STALL_SNOOP and check it against the model's bounds
  task automatic stall_read(string where, output int value);
    logic [31:0] data;
    cfg_read(12'h009, data);
    model.check_stall_read(data, stall_floor, stall_ceiling, where);
    value = int'(data[15:0]);
    note($sformatf("%s: STALL_SNOOP %0d, model %0d to %0d", where, value, stall_floor, stall_ceiling));
  endtask

  function automatic void stall_expect(string where, int value, int low, int high);
    if (value < low || value > high) fail($sformatf("%s: STALL_SNOOP reads %0d, expected %0d to %0d", where, value, low, high));
  endfunction

  // Cycles from first to last, or 0
  function automatic int span(int first, int last);
    return last >= first ? last - first + 1 : 0;
  endfunction

  function automatic int issue_of(logic [11:0] tag);
    int id;
    id = find_request(tag);
    return id >= 0 ? model.requests[id].issue_cycle : -1;
  endfunction

  // A read of a fresh line waits at the head of port q behind a snoop from port p. The port must be at
  // its reserved header credit, so that the wait does not count yet. The host's answer is kept back.
  task automatic stall_setup(int q, int p, output int snoop, output logic [11:0] tag, output host_item_t answer);
    logic [41:0] line;
    host_answer = 0;
    line = fresh_line(q);
    snoop_framed(p, line, snoop, 100);
    answer = response_item(0, 0);
    if (framed(snoop)) answer = take_answer(snoop);
    tag = next_tag;
    send_read(line);
    wait_host_idle(200);
    wait_cycles(24);
    if (model.header_count[q] != 1 || issue_of(tag) >= 0)
      fail($sformatf("bench: held read at port %0d issued or %0d header credits", q, model.header_count[q]));
  endtask

  // Give port q its second header credit. The cycle that starts with two credits is the first stall.
  task automatic stall_start(int q, output int first);
    int start;
    start = cycle;
    header_pulses[q] = 1;
    while (model.header_count[q] < 2 && cycle - start < 20) @(cycle_done);
    if (model.header_count[q] < 2) fail($sformatf("bench: port %0d did not reach two header credits", q));
    first = cycle;
  endtask

  // Send the answer and wait until the held read issues
  task automatic stall_release(host_item_t answer, logic [11:0] tag, output int issue);
    host_todo.push_back(answer);
    wait_issued(tag, 300);
    issue = issue_of(tag);
  endtask

  task automatic test_stall_snoop();
    start_run(110000);
    stall_snoop_cases(1);
  endtask

  // Run the STALL_SNOOP cases after the control run, from a fresh core reset. The bench holds at
  // most twelve runs, so the control run carries these cases too, and its own cases have already
  // run the saturation case.
  task automatic stall_after_control();
    watchdog_cycles = cycle + 40000;
    note("stall: core reset after the control cases");
    core_reset(16, 0);
    host_answer = 1;
    ports_enabled = 1;
    wait_cycles(12);
    miss_first_after_core_reset();
    stall_snoop_cases(0);
  endtask

  task automatic stall_snoop_cases(bit saturation);
    model.stall_reasons_checked = 1;
    configure_basic();
    ports_credit(70, 16, 70, 16);
    wait_cycles(30);
    stall_id();
    stall_one_port();
    stall_two_ports();
    stall_behind_responses();
    stall_late_request();
    stall_aliases();
    stall_new_heads();
    stall_clear_cases();
    stall_other_addresses();
    stall_traffic();
    if (saturation) stall_saturation();
    stall_core_reset();
    quiesce("stall_snoop");
    check_errors("stall_snoop");
  endtask

  // ID of the release and the count after reset
  task automatic stall_id();
    logic [31:0] id;
    int value;
    note("stall: ID and reset value");
    cfg_read(12'h000, id);
    if (id !== SPEC_ID || id !== model.id_value())
      fail($sformatf("ID reads %h, expected %h for release 2.1 with %0d windows", id,
                     SPEC_ID, SPEC_WINDOWS));
    stall_read("after reset", value);
    stall_expect("after reset", value, 0, 0);
  endtask

  // A read held at port 2 counts only once the port holds two header credits, then every cycle
  // until the answer lets it issue
  task automatic stall_one_port();
    int s;
    logic [11:0] tag;
    host_item_t answer;
    int at_start;
    int value;
    int first;
    int issue;
    note("stall: one read held at port 2");
    wait_drained("before one held read", 1000);

    // Hold a read on the reserved credit
    hold_reserve(2);
    stall_setup(2, 0, s, tag, answer);
    host_answer = 1;
    stall_read("held on the reserved credit", at_start);
    wait_cycles(80);
    stall_read("still on the reserved credit", value);
    stall_expect("still on the reserved credit", value, at_start, at_start);

    // Count from the second credit to the issue
    stall_start(2, first);
    wait_cycles(150);
    stall_read("while held with two credits", value);
    wait_cycles(40);
    stall_release(answer, tag, issue);
    wait_cycles(10);
    stall_read("after the answer", value);
    stall_expect("after the answer", value, at_start + span(first, issue - 2), at_start + span(first, issue - 2));
    header_percent[2] = 70;
    wait_drained("one held read", 1000);
  endtask

  // Reads held at ports 1 and 3 at overlapping times count once a cycle. Their snoops come from ports
  // 0 and 2, so that no response takes a held port's second credit.
  task automatic stall_two_ports();
    int s[2];
    logic [11:0] tag[2];
    host_item_t answer[2];
    int first[2];
    int issue[2];
    int at_start;
    int value;
    int overlap;
    note("stall: reads held at ports 1 and 3 together");
    wait_drained("before two held reads", 1000);

    // Hold a read at each port
    hold_reserve(1);
    hold_reserve(3);
    stall_setup(1, 0, s[0], tag[0], answer[0]);
    stall_setup(3, 2, s[1], tag[1], answer[1]);
    host_answer = 1;
    stall_read("two reads on the reserve", at_start);

    // Start and end the two stalls at different times
    stall_start(1, first[0]);
    wait_cycles(45);
    stall_start(3, first[1]);
    wait_cycles(70);
    stall_read("both held", value);
    stall_release(answer[0], tag[0], issue[0]);
    wait_cycles(35);
    stall_release(answer[1], tag[1], issue[1]);
    wait_cycles(10);
    stall_read("both released", value);

    // Count the overlap once
    overlap = span(first[0] > first[1] ? first[0] : first[1], (issue[0] < issue[1] ? issue[0] : issue[1]) - 2);
    if (overlap == 0) fail("bench: the two stalls did not overlap");
    stall_expect("both released", value, at_start + span(first[0], issue[0] - 2) + span(first[1], issue[1] - 2) - overlap,
                 at_start + span(first[0], issue[0] - 2) + span(first[1], issue[1] - 2) - overlap);
    header_percent[1] = 70;
    header_percent[3] = 70;
    wait_drained("two held reads", 1000);
  endtask

  // A read held at port 0 while five responses of port 0 issue ahead of it. The cycle of each
  // response does not count, and once the fifth has taken the second credit nothing counts.
  task automatic stall_behind_responses();
    int s;
    logic [11:0] tag;
    host_item_t answer;
    int other[5];
    host_item_t other_answer[5];
    int first;
    int second;
    int issue;
    int at_start;
    int value;
    int frozen;
    int last_response;
    note("stall: a read held at port 0 behind five responses of port 0");
    wait_drained("before the responses", 1000);

    // Hold a read, and keep back the answers to five snoops of port 0
    hold_reserve(0);
    stall_setup(0, 2, s, tag, answer);
    for (int i = 0; i < 5; i++) begin
      snoop_framed(0, fresh_line(1 + i % 3), other[i], 100);
      other_answer[i] = framed(other[i]) ? take_answer(other[i]) : response_item(0, 0);
    end
    host_answer = 1;
    stall_read("before the credits", at_start);

    // Give six credits, so that four responses leave two
    stall_start(0, first);
    header_pulses[0] = 4;
    wait_cycles(30);
    if (model.header_count[0] != 6) fail($sformatf("bench: port 0 holds %0d header credits, expected 6", model.header_count[0]));
    for (int i = 0; i < 5; i++) host_todo.push_back(other_answer[i]);
    for (int i = 0; i < 5; i++) if (framed(other[i])) wait_response_issued(other[i], 200, "responses ahead");
    last_response = model.snoops[other[4]].issue_cycle;
    for (int i = 0; i < 5; i++) if (model.snoops[other[i]].issue_cycle > last_response) last_response = model.snoops[other[i]].issue_cycle;
    wait_cycles(10);
    if (issue_of(tag) >= 0 || model.header_count[0] != 1)
      fail($sformatf("bench: the held read issued or port 0 holds %0d header credits after the responses", model.header_count[0]));

    // Check that nothing counts on the reserved credit
    stall_read("after five responses", frozen);
    wait_cycles(60);
    stall_read("still after five responses", value);
    stall_expect("still after five responses", value, frozen, frozen);

    // Count again from a new second credit
    stall_start(0, second);
    wait_cycles(40);
    stall_release(answer, tag, issue);
    wait_cycles(10);
    stall_read("after the answer", value);
    stall_expect("after the answer", value, at_start, at_start + span(first, last_response - 2) - 4 + span(second, issue - 2));
    header_percent[0] = 70;
    wait_drained("responses ahead", 1000);
  endtask

  // A read received after the answer waits until the response has issued and one cycle more, and
  // every cycle of that wait counts. The response waits for a header credit at port 2.
  task automatic stall_late_request();
    int s;
    int other;
    logic [11:0] tag[2];
    host_item_t answer;
    logic [41:0] line;
    int at_start;
    int value;
    int issue[2];
    note("stall: a read received after the answer waits for the response");
    wait_drained("before the late read", 1000);
    hold_reserve(1);
    hold_reserve(2);

    // Use up port 2's reserved credit
    snoop_framed(2, fresh_line(0), other, 100);
    if (framed(other)) wait_response_issued(other, 200, "reserve use");
    wait_cycles(3);
    if (model.header_count[2] != 0) fail($sformatf("bench: port 2 keeps %0d header credits", model.header_count[2]));

    // Send a read before the answer and one after it
    host_answer = 0;
    line = fresh_line(1);
    snoop_framed(2, line, s, 100);
    answer = framed(s) ? take_answer(s) : response_item(0, 0);
    host_answer = 1;
    tag[0] = next_tag;
    send_read(line);
    host_todo.push_back(answer);
    tag[1] = next_tag;
    send_read(line);
    wait_host_idle(200);
    wait_cycles(30);
    stall_read("late read queued", at_start);

    // Let the first read go with two credits, and keep two for the second
    header_pulses[1] = 2;
    wait_issued(tag[0], 100);
    wait_cycles(60);
    if (model.header_count[1] != 2 || issue_of(tag[1]) >= 0)
      fail($sformatf("bench: the late read issued or port 1 holds %0d header credits", model.header_count[1]));
    stall_read("late read held", value);
    header_pulses[2] = 1;
    wait_issued(tag[1], 100);
    issue[0] = issue_of(tag[0]);
    issue[1] = issue_of(tag[1]);
    note($sformatf("stall: response issued at %0d, the late read at %0d", model.snoops[s].issue_cycle, issue[1]));
    wait_cycles(10);
    stall_read("late read issued", value);
    stall_expect("late read issued", value, at_start + span(issue[0], issue[1] - 2), at_start + span(issue[0], issue[1] - 2));
    header_percent[1] = 70;
    header_percent[2] = 70;
    wait_drained("late read", 1000);
  endtask

  // With a snoop outstanding for line B, reads of aliases of B queued behind a held read each wait
  // one cycle as they become the head, and those cycles count
  task automatic stall_aliases();
    int s[2];
    logic [11:0] tag[6];
    bit is_alias[6];
    host_item_t answer[2];
    logic [41:0] line[2];
    int first;
    int issue[6];
    int at_start;
    int value;
    int waits;
    note("stall: aliases of a snooped line reach the head of port 1");
    wait_drained("before the aliases", 1000);
    hold_reserve(1);
    host_answer = 0;
    for (int i = 0; i < 2; i++) begin
      line[i] = fresh_line(1);
      snoop_framed(3, line[i], s[i], 100);
      answer[i] = framed(s[i]) ? take_answer(s[i]) : response_item(0, 0);
    end
    host_answer = 1;

    // Queue a held read of the first line, then aliases of the second between fresh reads
    tag[0] = next_tag;
    is_alias[0] = 0;
    send_read(line[0]);
    for (int i = 1; i < 6; i++) begin
      logic [41:0] a;
      is_alias[i] = i % 2 == 1;
      a = is_alias[i] ? alias_for_port(line[1], 1) : fresh_line(1);
      if (model.decode(a) != 1) fail($sformatf("bench: line %h does not decode to port 1", a));
      tag[i] = next_tag;
      send_read(a);
    end
    wait_host_idle(200);
    wait_cycles(24);
    stall_read("aliases queued", at_start);

    // Release the held read with credits to spare
    stall_start(1, first);
    header_pulses[1] = 8;
    wait_cycles(20);
    host_todo.push_back(answer[0]);
    wait_issued(tag[5], 300);
    foreach (issue[i]) issue[i] = issue_of(tag[i]);

    // Check that each alias waits one cycle at most and a fresh read none
    waits = 0;
    for (int i = 1; i < 6; i++) begin
      int held;
      held = issue[i] - issue[i - 1] - 1;
      if (held < 0 || held > (is_alias[i] ? 1 : 0))
        fail($sformatf("aliases: read %0d (alias %0d) issued %0d cycles after the one ahead", i, is_alias[i], issue[i] - issue[i - 1]));
      else waits += held;
    end
    note($sformatf("stall: the aliases waited %0d cycles at the head", waits));
    wait_cycles(10);
    stall_read("aliases issued", value);
    stall_expect("aliases issued", value, at_start + span(first, issue[0] - 2) + waits, at_start + span(first, issue[0] - 2) + waits);
    host_todo.push_back(answer[1]);
    header_percent[1] = 70;
    wait_drained("aliases", 1000);
  endtask

  // A line of port q with the given hash, or with bit 11 of it inverted where the decode of the
  // configuration ties that bit to the port
  function automatic logic [41:0] line_with_hash(int q, logic [11:0] h);
    logic [41:0] a;
    for (int k = 0; k < 2; k++) begin
      for (int i = 0; i < 400; i++) begin
        a = line_for_port(q);
        a[11:0] = h ^ {k[0], 11'b0} ^ a[23:12] ^ a[35:24] ^ {6'b0, a[41:36]};
        if (model.decode(a) == q) return a;
      end
    end
    fail($sformatf("bench: no line of port %0d with hash %h", q, h));
    return a;
  endfunction

  // Reads of snooped lines reach the head of each port with the credits to issue. One line's hash is
  // all ones and the other's all zeros, but for bit 11 at some ports, so that every bit of the compare
  // at a new head takes part.
  task automatic stall_new_heads();
    note("stall: reads of snooped lines reach each port's head with credits");
    for (int i = 0; i < 2 * ROOT_PORTS; i++) begin
      int q;
      int s;
      logic [11:0] tag;
      host_item_t answer;
      logic [41:0] line;
      int at_start;
      int value;
      int issue;
      q = i / 2;
      wait_drained("before a new head", 1000);

      // Snoop the line from the next port and keep the answer back
      line = line_with_hash(q, i % 2 == 0 ? 12'hFFF : 12'h000);
      host_answer = 0;
      snoop_framed((q + 1) % ROOT_PORTS, line, s, 100);
      answer = framed(s) ? take_answer(s) : response_item(0, 0);
      host_answer = 1;
      note($sformatf("stall: line %h, hash %h, at port %0d", line, line_hash(line), q));
      stall_read($sformatf("new head %0d", i), at_start);

      // Send the read, which must wait at the head for the answer
      tag = next_tag;
      send_read(line);
      wait_host_idle(100);
      wait_cycles(40);
      if (issue_of(tag) >= 0) fail($sformatf("new head: a read of snooped line %h issued at port %0d before the answer", line, q));
      stall_release(answer, tag, issue);
      wait_cycles(10);
      stall_read($sformatf("new head %0d released", i), value);
      if (value <= at_start) fail($sformatf("new head: the read held at port %0d did not count", q));
    end
  endtask

  // Clearing writes with a stall that starts, ends or runs near the write, swept over the
  // handshake. A stall cycle before cfg_req rises is cleared, one after cfg_ack rises counts, and
  // those in between give the bounds.
  task automatic stall_clear_cases();
    logic [31:0] data[4];
    int value;
    note("stall: clearing writes near a stall at port 3");
    data = '{32'h0, 32'hFFFF_FFFF, 32'h0000_FFFF, rng.next()};
    wait_drained("before the clears", 1000);
    hold_reserve(3);

    // A stall long before the write is cleared, one after it counts exactly
    begin
      int s;
      logic [11:0] tag;
      host_item_t answer;
      int first;
      int issue;
      stall_setup(3, 1, s, tag, answer);
      host_answer = 1;
      stall_start(3, first);
      wait_cycles(60);
      stall_release(answer, tag, issue);
      wait_cycles(20);
      stall_read("before a clear", value);
      if (value == 0) fail("clear: nothing counted before the clear");
      cfg_write_reg(12'h009, data[3]);
      stall_read("cleared", value);
      stall_expect("cleared", value, 0, 0);
      stall_setup(3, 1, s, tag, answer);
      host_answer = 1;
      stall_start(3, first);
      wait_cycles(50);
      stall_release(answer, tag, issue);
      wait_cycles(10);
      stall_read("counted after a clear", value);
      stall_expect("counted after a clear", value, span(first, issue - 2), span(first, issue - 2));
    end

    // A stall that starts, ends or runs across the write
    for (int i = 0; i < 21; i++) begin
      int kind;
      int offset;
      int s;
      logic [11:0] tag;
      host_item_t answer;
      int first;
      int issue;
      int write_first;
      int write_last;
      kind = i % 3;
      offset = 5 * (i / 3);
      stall_setup(3, 1, s, tag, answer);
      host_answer = 1;
      if (kind != 0) begin
        stall_start(3, first);
        if (kind == 2) wait_cycles(offset);
      end
      fork
        cfg_write_reg(12'h009, data[i % 4]);
        begin
          if (kind == 0) begin
            wait_cycles(offset);
            stall_start(3, first);
          end
          if (kind == 1) begin
            wait_cycles(offset);
            host_todo.push_back(answer);
          end
        end
      join
      write_first = model.access_first;
      write_last = model.access_last;
      if (kind != 1) begin
        wait_cycles(20);
        host_todo.push_back(answer);
      end
      wait_issued(tag, 300);
      issue = issue_of(tag);
      wait_cycles(8);
      stall_read($sformatf("clear %0d", i), value);
      stall_expect($sformatf("clear %0d, stall %0d to %0d, write %0d to %0d", i, first, issue - 2, write_first, write_last),
                   value, span(first > write_last ? first : write_last, issue - 2),
                   span(first > write_first ? first : write_first, issue - 2));
    end
    header_percent[3] = 70;
    wait_drained("clears", 1000);
  endtask

  // A short stall at port 0 that ends before the next access
  task automatic stall_short(string where, output int value);
    int s;
    logic [11:0] tag;
    host_item_t answer;
    int first;
    int issue;
    hold_reserve(0);
    stall_setup(0, 3, s, tag, answer);
    host_answer = 1;
    stall_start(0, first);
    wait_cycles(30);
    stall_release(answer, tag, issue);
    header_percent[0] = 70;
    wait_cycles(10);
    stall_read(where, value);
    if (value == 0) fail($sformatf("bench: nothing counted %s", where));
  endtask

  // Reads and writes to unlisted addresses and to the error counts leave the count, and a clear leaves
  // the error counts
  task automatic stall_other_addresses();
    logic [11:0] unlisted[5];
    int count;
    int value;
    note("stall: other addresses and the error counts");
    unlisted = '{12'h00B, 12'h019, 12'h089, 12'h409, 12'h809};
    wait_drained("before the other addresses", 1000);
    cfg_write_reg(12'h009, 0);
    stall_short("before other writes", count);
    stall_read("read again", value);
    stall_expect("read again", value, count, count);
    foreach (unlisted[i]) begin
      cfg_write_reg(unlisted[i], 32'hFFFF_FFFF);
      cfg_check(unlisted[i]);
    end
    stall_read("after unlisted writes", value);
    stall_expect("after unlisted writes", value, count, count);

    // One event for each error count, then a clear of the stall count alone
    begin
      host_item_t it;
      logic [41:0] a;
      a = rng.line();
      a[41:14] = 28'h3FF_FFFF;
      send_read(a);
      it = read_item(line_for_port(0));
      it.kind = ITEM_RESERVED;
      it.opcode = 3'd5;
      host_todo.push_back(it);
      host_todo.push_back(response_item(7, 2'b10));
    end
    wait_drained("error events", 1000);
    if (model.err_miss == 0 || model.err_protocol == 0 || model.err_stale == 0) fail("bench: an error count is 0");
    cfg_write_reg(12'h009, 32'h0000_0009);
    stall_read("cleared", value);
    stall_expect("cleared", value, 0, 0);
    check_errors("after the clear");

    // Clearing the error counts leaves the stall count
    stall_short("before the error clears", count);
    cfg_write_reg(12'h004, 32'hFFFF_FFFF);
    cfg_write_reg(12'h007, 32'h0000_0009);
    cfg_write_reg(12'h008, 0);
    stall_read("after the error clears", value);
    stall_expect("after the error clears", value, count, count);
    check_errors("error counts cleared");
  endtask

  // Background traffic with snoops, and reads of the snooped lines and their aliases while the
  // snoops are outstanding, so that stalls come at every port at times the bench knows only roughly
  task automatic stall_traffic();
    int value;
    int start;
    int sure;
    int maybe;
    note("stall: traffic with reads behind outstanding snoops");
    wait_drained("before the traffic", 1000);
    ports_credit(75, 16, 75, 16);
    ports_snoop(2);
    snoop_recent_percent = 50;
    host_answer_delay = 14;
    generator_alternate = 0;
    generator_write_percent = 30;
    generator_on = 1;
    start = cycle;
    sure = model.stall_sure_cycles;
    maybe = model.stall_maybe_cycles;
    for (int round = 0; round < 8; round++) begin
      for (int k = 0; k < 12; k++) begin
        wait_cycles(20);
        foreach (model.entry_owner[e]) begin
          int o;
          o = model.entry_owner[e];
          if (o >= 0 && model.snoops[o].frame_cycle >= 0 && model.snoops[o].issue_cycle < 0 &&
              model.snoops[o].response_word < 0 && rng.chance(40)) begin
            logic [41:0] a;
            a = model.snoops[o].addr;
            if (rng.chance(30)) a = alias_for_port(a, rng.below(ROOT_PORTS));
            if (model.decode(a) >= 0) send_read(a);
          end
        end
      end
      stall_read($sformatf("traffic round %0d", round), value);
    end
    generator_on = 0;
    ports_snoop(0);
    quiesce("stall traffic");
    stall_read("after the traffic", value);
    note($sformatf("stall: traffic over %0d cycles gave %0d sure and %0d possible stall cycles", cycle - start,
                   model.stall_sure_cycles - sure, model.stall_maybe_cycles - maybe));
    if (model.stall_sure_cycles == sure) fail("bench: the traffic gave no sure stall cycle");
    host_answer_delay = 2;
    generator_alternate = 1;
    ports_credit(70, 16, 70, 16);
  endtask

  // One read held long enough to saturate the count, with a receive link reset and a control reset
  // on the way, then a clear while it is still held. The control run does its register cases
  // between the two halves.
  task automatic stall_saturation();
    saturation_start();
    saturation_finish();
  endtask

  task automatic saturation_start();
    int value;
    int last;
    note("stall: one read held for 66,000 cycles at port 0");
    wait_drained("before the long stall", 1000);
    cfg_write_reg(12'h009, 0);
    stall_read("before the long stall", value);
    stall_expect("before the long stall", value, 0, 0);
    hold_reserve(0);
    stall_setup(0, 2, long_snoop, long_tag, long_answer);
    stall_start(0, long_first);
    wait_cycles(100);
    stall_read("long stall", last);

    // A receive link reset leaves the count, and the entry is sent again
    link_reset(1, 16, 0);
    wait_cycles(40);
    stall_read("after a receive link reset", value);
    stall_expect("after a receive link reset", value, last + 40, 65535);
    take_owed_answer(long_snoop, long_answer, 100);
    last = value;

    // A control reset leaves it too
    @(posedge cfg_clk);
    #2;
    rst_cfg_n = 0;
    cfg_reset_active = 1;
    repeat (8) @(posedge cfg_clk);
    #1;
    rst_cfg_n = 1;
    repeat (3) @(posedge cfg_clk);
    cfg_reset_active = 0;
    stall_read("after a control reset", value);
    stall_expect("after a control reset", value, last + 100, 65535);

    // Keep other traffic off port 0 and off the held read's hash, and let the host answer again
    long_hold_port = 0;
    long_hold_hash = line_hash(model.snoops[long_snoop].addr);
    generator_port_mask &= ~(1 << long_hold_port);
    recent_lines.delete();
    model.kept_request = find_request(long_tag);
    model.kept_snoop = long_snoop;
    host_answer = 1;
  endtask

  task automatic saturation_finish();
    int issue;
    int value;
    int write_first;
    int write_last;
    if (issue_of(long_tag) >= 0) fail("long stall: the held read issued before the answer");
    if (cycle > long_first + 65300) fail("bench: the cases during the long stall ran past its limit");
    generator_port_mask |= 1 << long_hold_port;
    long_hold_port = -1;
    model.kept_request = -1;
    model.kept_snoop = -1;

    // Up to the limit and on it
    while (cycle < long_first + 65400) wait_cycles(100);
    stall_read("near the limit", value);
    stall_expect("near the limit", value, 65000, 65534);
    while (cycle < long_first + 65560) @(cycle_done);
    stall_read("at the limit", value);
    stall_expect("at the limit", value, 65535, 65535);
    wait_cycles(300);
    stall_read("held at the limit", value);
    stall_expect("held at the limit", value, 65535, 65535);

    // A clear during the stall starts from 0 again
    cfg_write_reg(12'h009, 32'h1);
    write_first = model.access_first;
    write_last = model.access_last;
    stall_read("cleared at the limit", value);
    stall_expect("cleared at the limit", value, 0, cycle - write_first);
    wait_cycles(50);
    stall_release(long_answer, long_tag, issue);
    wait_cycles(10);
    stall_read("long stall released", value);
    stall_expect("long stall released", value, span(write_last, issue - 2), span(write_first, issue - 2));
    host_answer = 1;
    header_percent[0] = 70;
    wait_drained("long stall", 1000);
  endtask

  // A core reset in the middle of a stall clears the count, which then counts from 0
  task automatic stall_core_reset();
    int s;
    logic [11:0] tag;
    host_item_t answer;
    int first;
    int issue;
    int value;
    note("stall: core reset during a stall");
    hold_reserve(3);
    stall_setup(3, 0, s, tag, answer);
    stall_start(3, first);
    wait_cycles(60);
    stall_read("before the core reset", value);
    if (value == 0) fail("bench: nothing counted before the core reset");
    core_reset(16, 0);
    host_answer = 1;
    ports_enabled = 1;
    wait_cycles(12);
    stall_read("after the core reset", value);
    stall_expect("after the core reset", value, 0, 0);
    configure_basic();
    ports_credit(70, 16, 70, 16);
    wait_cycles(30);

    // Count again from 0
    hold_reserve(2);
    stall_setup(2, 1, s, tag, answer);
    host_answer = 1;
    stall_start(2, first);
    wait_cycles(40);
    stall_release(answer, tag, issue);
    wait_cycles(10);
    stall_read("after a stall past the core reset", value);
    stall_expect("after a stall past the core reset", value, span(first, issue - 2), span(first, issue - 2));
    header_percent[2] = 70;
  endtask
