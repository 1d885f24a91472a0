// MISS_FIRST cases

  // A miss reaches its count at most this many cycles after the rx_fwd_clk0 edge that sampled its
  // header, the request latency limit
  localparam int MISS_COUNTED_BY = 12;

  localparam int SWEEP_BURST = 3;

  // A line that no window or range decodes, off the hash of a held read
  function automatic logic [41:0] miss_line();
    logic [41:0] a;
    for (int i = 0; i < 100; i++) begin
      a = rng.line();
      a[41:14] = 28'hF00_0000 + 28'(rng.below(4096));
      if (model.decode(a) < 0 && (long_hold_port < 0 || line_hash(a) != long_hold_hash)) return a;
    end
    fail("bench: no miss line found");
    return a;
  endfunction

  // Queue misses for the host, writes among them when asked, each followed by a hit at ports 1 to 3
  function automatic void send_misses(int n, bit with_writes, bit with_hits, ref host_item_t sent[$]);
    host_item_t it;
    for (int i = 0; i < n; i++) begin
      it = with_writes && i % 2 == 1 ? write_item(miss_line()) : read_item(miss_line());
      host_todo.push_back(it);
      sent.push_back(it);
      if (with_hits) send_read(line_for_port(1 + rng.below(3)));
    end
  endfunction

  // Let every queued request reach the decoder and be counted
  task automatic wait_counted();
    wait_host_idle(400);
    wait_cycles(MISS_COUNTED_BY + 4);
  endtask

  task automatic control_check(string where);
    logic [31:0] data;
    cfg_read(12'h001, data);
    if (data !== model.reg_read(12'h001))
      fail($sformatf("%s: CONTROL reads %h, expected %h (ENABLE %0d, MISS_FIRST %0d)", where, data,
                     model.reg_read(12'h001), model.enable, model.miss_first));
  endtask

  // ERR_MISS and both address registers against the model
  task automatic miss_check(string where);
    logic [11:0] address[3] = '{12'h004, 12'h005, 12'h006};
    string name[3] = '{"ERR_MISS", "MISS_ADDR_LO", "MISS_ADDR_HI"};
    logic [31:0] data;
    for (int i = 0; i < 3; i++) begin
      cfg_read(address[i], data);
      if (data !== model.reg_read(address[i]))
        fail($sformatf("%s: %s reads %h, expected %h with MISS_FIRST %0d", where, name[i], data,
                       model.reg_read(address[i]), model.miss_first));
    end
  endtask

  function automatic logic [31:0] miss_low(host_item_t it);
    return it.addr[31:0];
  endfunction

  function automatic logic [31:0] miss_high(host_item_t it);
    return {4'b0, it.tag, 6'b0, it.addr[41:32]};
  endfunction

  // Cycle of the rx_fwd_clk0 edge that sampled a sent read's header
  function automatic int item_pin_cycle(host_item_t it);
    int id;
    id = find_request(it.tag);
    if (id < 0 || !model.words[model.requests[id].header_word].sent0) begin
      fail($sformatf("bench: request with tag %h not found at the pins", it.tag));
      return 0;
    end
    return model.edge_index(model.words[model.requests[id].header_word].time0) + 1;
  endfunction

  // Set with MISS_FIRST 1 before the saturation case, whose receive link reset and control reset
  // must leave it
  task automatic miss_first_before_resets();
    host_item_t sent[$];
    note("miss first: three misses with MISS_FIRST 1 ahead of the link and control resets");
    cfg_write_reg(12'h001, 3);
    send_misses(3, 1, 1, sent);
    wait_counted();
    miss_check("MISS_FIRST 1 before the resets");
  endtask

  task automatic miss_first_after_resets();
    host_item_t sent[$];
    note("miss first: after the receive link reset and the control reset");
    control_check("after a receive link reset and a control reset");
    miss_check("after a receive link reset and a control reset");

    // The count stays above 0, so a new miss is counted and not captured
    send_misses(1, 0, 0, sent);
    wait_counted();
    miss_check("a miss after the resets");
  endtask

  // The cases that run during the saturation hold
  task automatic miss_first_cases();
    miss_first_read_back();
    miss_first_settings();
    miss_first_set_late();
    miss_sweep(1);
    miss_sweep(0);

    // Leave MISS_FIRST at 1 with a miss counted, for the core reset that follows
    begin
      host_item_t sent[$];
      cfg_write_reg(12'h001, 3);
      send_misses(2, 0, 0, sent);
      wait_counted();
      miss_check("before the core reset");
    end
  endtask

  // Each bit of CONTROL toggled with the other at 0 and at 1, and the unlisted bits ignored
  task automatic miss_first_read_back();
    logic [31:0] values[$] = '{32'h3, 32'h2, 32'h0, 32'hFFFF_FFFD, 32'h3, 32'hFFFF_FFFC, 32'h1};
    note("miss first: CONTROL read back");
    foreach (values[i]) begin
      cfg_write_reg(12'h001, values[i]);
      control_check($sformatf("CONTROL written %h", values[i]));
    end
  endtask

  // MISS_FIRST 0 keeps the last miss, 1 the first after the count was 0, and a clear starts again
  task automatic miss_first_settings();
    host_item_t sent[$];
    note("miss first: the last miss with MISS_FIRST 0, the first with 1");
    cfg_write_reg(12'h001, 1);
    cfg_write_reg(12'h004, 0);
    send_misses(5, 1, 1, sent);
    wait_counted();
    miss_check("five misses with MISS_FIRST 0");
    if (model.miss_addr != sent[4].addr) fail("bench: the model does not keep the last miss");

    cfg_write_reg(12'h001, 3);
    cfg_write_reg(12'h004, 0);
    miss_check("cleared with MISS_FIRST 1");
    sent.delete();
    send_misses(5, 1, 1, sent);
    wait_counted();
    miss_check("five misses with MISS_FIRST 1");
    if (model.miss_addr != sent[0].addr) fail("bench: the model does not keep the first miss");
    send_misses(3, 1, 0, sent);
    wait_counted();
    miss_check("three more misses with MISS_FIRST 1");

    // A clear lets the next miss in
    cfg_write_reg(12'h004, 32'hFFFF_FFFF);
    sent.delete();
    send_misses(4, 1, 0, sent);
    wait_counted();
    miss_check("four misses after a clear with MISS_FIRST 1");
    if (model.miss_addr != sent[0].addr) fail("bench: the model does not keep the first miss after the clear");
  endtask

  // MISS_FIRST set while the count is above 0 captures nothing until the next clear
  task automatic miss_first_set_late();
    host_item_t sent[$];
    note("miss first: set while ERR_MISS is above 0");
    cfg_write_reg(12'h001, 1);
    cfg_write_reg(12'h004, 0);
    send_misses(3, 1, 0, sent);
    wait_counted();
    cfg_write_reg(12'h001, 3);
    sent.delete();
    send_misses(4, 1, 1, sent);
    wait_counted();
    miss_check("MISS_FIRST set with ERR_MISS at 3, four misses");
    cfg_write_reg(12'h004, 0);
    sent.delete();
    send_misses(2, 1, 0, sent);
    wait_counted();
    miss_check("MISS_FIRST set late, two misses after the clear");
  endtask

  // Start a burst of reads that miss, lead cycles after a cfg_clk edge, and the write of data to
  // address. The write's cfg_req rises 1 ns after the third cfg_clk edge after that one.
  task automatic burst_at_write(int lead, logic [11:0] address, logic [31:0] data, ref host_item_t burst[$],
                                output int request_cycle, output int ack_cycle);
    int first;
    int last;
    @(posedge cfg_clk);
    #1;
    fork
      begin
        wait_cycles(22);
        cfg_write_reg(address, data);
        first = model.access_first;
        last = model.access_last;
      end
      begin
        wait_cycles(lead);
        for (int i = 0; i < SWEEP_BURST; i++) begin
          burst.push_back(read_item(miss_line()));
          host_todo.push_back(burst[i]);
        end
      end
    join
    request_cycle = first;
    ack_cycle = last;
    wait_counted();
  endtask

  // Results of a sweep: steps by the number of misses of the burst counted before the clear, or seen
  // with MISS_FIRST at 0 before a write that sets it
  int sweep_kinds[SWEEP_BURST + 1];
  int sweep_ack;

  // One step with ERR_MISS above 0 and MISS_FIRST at 1: the burst against a clearing write of
  // ERR_MISS. Whatever count k the write leaves, the last k misses of the burst are those counted
  // after it, so MISS_ADDR must hold the first of them, or the line from before the clear when k is 0.
  task automatic clear_step(int lead, output int first_pin, output bit after);
    host_item_t sent[$];
    host_item_t burst[$];
    logic [41:0] kept_addr;
    logic [11:0] kept_tag;
    logic [31:0] count;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] want_low;
    logic [31:0] want_high;
    int request_cycle;
    int ack_cycle;
    int pin[SWEEP_BURST];
    int floor;
    int ceiling;

    // Count above 0 with a known line
    if (model.err_miss == 0) send_misses(1, 0, 0, sent);
    send_misses(1, 0, 0, sent);
    wait_counted();
    kept_addr = model.miss_addr;
    kept_tag = model.miss_tag;

    burst_at_write(lead, 12'h004, rng.next(), burst, request_cycle, ack_cycle);
    floor = 0;
    ceiling = SWEEP_BURST;
    for (int i = 0; i < SWEEP_BURST; i++) begin
      pin[i] = item_pin_cycle(burst[i]) - request_cycle;
      if (pin[i] + request_cycle > ack_cycle) floor++;
      if (pin[i] + MISS_COUNTED_BY < 0) ceiling--;
    end
    cfg_read(12'h004, count);
    cfg_read(12'h005, low);
    cfg_read(12'h006, high);
    note($sformatf("miss first: burst at the pins %0d, %0d and %0d cycles after cfg_req (cfg_ack at %0d), clear of ERR_MISS, ERR_MISS %0d",
                   pin[0], pin[1], pin[2], ack_cycle - request_cycle, count));
    if (count > ceiling || count < floor) begin
      fail($sformatf("clear swept by a burst: ERR_MISS reads %0d, expected %0d to %0d", count, floor, ceiling));
      count = count > SWEEP_BURST ? SWEEP_BURST : count;
    end
    if (count == 0) begin
      want_low = kept_addr[31:0];
      want_high = {4'b0, kept_tag, 6'b0, kept_addr[41:32]};
    end else begin
      want_low = miss_low(burst[SWEEP_BURST - count]);
      want_high = miss_high(burst[SWEEP_BURST - count]);
    end
    if (low !== want_low || high !== want_high)
      fail($sformatf("clear swept by a burst with MISS_FIRST 1: ERR_MISS reads %0d, MISS_ADDR_HI/LO read %h %h, expected %h %h (%s)",
                     count, high, low, want_high, want_low,
                     count == 0 ? "the line from before the clear" : "the first miss counted after the clear"));

    // The count after the write is free within the bounds, so the model takes what was read
    model.err_miss = int'(count);
    model.miss_addr = kept_addr;
    model.miss_tag = kept_tag;
    if (count != 0) begin
      model.miss_addr = burst[SWEEP_BURST - count].addr;
      model.miss_tag = burst[SWEEP_BURST - count].tag;
    end
    sweep_kinds[SWEEP_BURST - count]++;
    sweep_ack = ack_cycle - request_cycle;
    first_pin = pin[0];
    after = count != 0;
  endtask

  // One step with ERR_MISS above 0: the burst against a CONTROL write that sets MISS_FIRST, or clears
  // it when it is 1. The misses that see the old setting are a first part of the burst, of any length
  // that the bounds allow, and MISS_ADDR must be what one such split gives. After a write that clears
  // MISS_FIRST every split below three gives the same line.
  task automatic control_step(int lead, output int first_pin, output bit after);
    host_item_t sent[$];
    host_item_t burst[$];
    logic [41:0] kept_addr;
    logic [11:0] kept_tag;
    logic [31:0] low;
    logic [31:0] high;
    bit old_setting;
    bit matched;
    int matched_split;
    logic [41:0] matched_addr;
    logic [11:0] matched_tag;
    int request_cycle;
    int ack_cycle;
    int pin[SWEEP_BURST];
    int floor;
    int ceiling;

    if (model.err_miss == 0) begin
      send_misses(1, 0, 0, sent);
      wait_counted();
    end
    kept_addr = model.miss_addr;
    kept_tag = model.miss_tag;
    old_setting = model.miss_first;

    burst_at_write(lead, 12'h001, old_setting ? 32'h1 : 32'h3, burst, request_cycle, ack_cycle);

    // Misses surely before cfg_req see the old setting, misses after cfg_ack the new one
    floor = 0;
    ceiling = SWEEP_BURST;
    for (int i = 0; i < SWEEP_BURST; i++) begin
      pin[i] = item_pin_cycle(burst[i]) - request_cycle;
      if (pin[i] + MISS_COUNTED_BY < 0) floor++;
      if (pin[i] + request_cycle > ack_cycle) ceiling--;
    end
    cfg_read(12'h005, low);
    cfg_read(12'h006, high);

    // With the old setting 0, the last miss before the switch is kept; with 1, the last after it
    matched = 0;
    matched_split = -1;
    for (int split = floor; split <= ceiling && !matched; split++) begin
      logic [41:0] want_addr;
      logic [11:0] want_tag;
      want_addr = kept_addr;
      want_tag = kept_tag;
      if (!old_setting && split > 0) begin
        want_addr = burst[split - 1].addr;
        want_tag = burst[split - 1].tag;
      end
      if (old_setting && split < SWEEP_BURST) begin
        want_addr = burst[SWEEP_BURST - 1].addr;
        want_tag = burst[SWEEP_BURST - 1].tag;
      end
      if (low === want_addr[31:0] && high === {4'b0, want_tag, 6'b0, want_addr[41:32]}) begin
        matched = 1;
        matched_split = split;
        matched_addr = want_addr;
        matched_tag = want_tag;
      end
    end
    note($sformatf("miss first: burst at the pins %0d, %0d and %0d cycles after cfg_req (cfg_ack at %0d), MISS_FIRST %0d to %0d, MISS_ADDR gives %0d with the old setting (%0d to %0d allowed)",
                   pin[0], pin[1], pin[2], ack_cycle - request_cycle, old_setting, !old_setting, matched_split,
                   floor, ceiling));
    if (!matched) begin
      fail($sformatf("CONTROL write of MISS_FIRST %0d to %0d with misses in flight: MISS_ADDR_HI/LO read %h %h, which no split of the burst between cfg_req and cfg_ack gives",
                     old_setting, !old_setting, high, low));
      matched_split = SWEEP_BURST;
    end else begin
      model.miss_addr = matched_addr;
      model.miss_tag = matched_tag;
    end
    if (!old_setting) sweep_kinds[matched_split]++;
    sweep_ack = ack_cycle - request_cycle;
    first_pin = pin[0];
    after = matched_split < SWEEP_BURST;
  endtask

  function automatic bit sweep_covered();
    foreach (sweep_kinds[k]) if (sweep_kinds[k] == 0) return 0;
    return 1;
  endfunction

  // One place of the burst: one step for a clear, and for CONTROL two, so that the place sees both
  // directions
  task automatic sweep_place(bit clear, int lead, output int first_pin, output bit after);
    bit step_after;
    after = 0;
    repeat (clear ? 1 : 2) begin
      if (clear) clear_step(lead, first_pin, step_after);
      else control_step(lead, first_pin, step_after);
      after |= step_after;
    end
  endtask

  // Review finding 65 for a clear (clear = 1), and the same sweep for CONTROL writes. The burst's first
  // miss starts about 17 cycles before cfg_req and moves 4 cycles a place until part of the burst
  // takes the write's effect. It then goes back 6 cycles and moves 1 cycle a place over 12 places,
  // which are repeated, up to 36 places in all, until each place of the write's cycle in the burst
  // has been met, and a last place is after cfg_ack. The cycle from the start of the burst to the pins moves by a cycle or two
  // with the forwarded clocks' phase, so the places met are counted rather than planned.
  task automatic miss_sweep(bit clear);
    int lead;
    int first_pin;
    bit after;
    string name;
    name = clear ? "a clearing write of ERR_MISS" : "CONTROL writes";
    note($sformatf("miss first: a burst of misses swept across %s", name));
    cfg_write_reg(12'h001, clear ? 3 : 1);
    foreach (sweep_kinds[k]) sweep_kinds[k] = 0;
    lead = 10;
    forever begin
      sweep_place(clear, lead, first_pin, after);
      if (after || lead > 80) break;
      lead += 4;
    end
    lead -= 6;
    for (int place = 0; place < 36 && (place < 12 || !sweep_covered()); place++)
      sweep_place(clear, lead + place % 12, first_pin, after);
    sweep_place(clear, lead + 12 + sweep_ack + 2 - first_pin, first_pin, after);

    // Every place of the write in the burst must have been met
    foreach (sweep_kinds[k])
      if (sweep_kinds[k] == 0)
        fail($sformatf("bench: no step of the sweep across %s had %0d misses of the burst before the write takes effect", name, k));
    note($sformatf("miss first: sweep across %s, steps with 0, 1, 2, 3 misses before the write: %0d, %0d, %0d, %0d",
                   name, sweep_kinds[0], sweep_kinds[1], sweep_kinds[2], sweep_kinds[3]));
    miss_check($sformatf("after the sweep across %s", name));
  endtask

  // Reset values after a core reset with MISS_FIRST at 1 and a miss counted before it
  task automatic miss_first_after_core_reset();
    host_item_t sent[$];
    note("miss first: reset values after a core reset");
    control_check("after a core reset");
    miss_check("after a core reset");

    // With no window set every line misses, and ENABLE lets the host send
    cfg_write_reg(12'h001, 3);
    miss_check("MISS_FIRST 1 and no miss since the core reset");
    send_misses(3, 1, 0, sent);
    wait_counted();
    miss_check("MISS_FIRST 1, the first misses after a core reset");
  endtask
