// Core reset cases: transmit pins and the control port

  // Keep the transmit lanes busy with snoops for random lines from every port
  bit snoop_feed = 0;

  task automatic feed_snoops();
    while (snoop_feed) begin
      @(cycle_done);
      if (core_reset_active || !ports_enabled) continue;
      for (int p = 0; p < ROOT_PORTS; p++) if (snoop_todo[p].size() == 0) snoop_from(p, rng.line());
    end
  endtask

  // Core resets asserted at six points of a cycle, three in each phase, with snoops on the lanes up to
  // the reset. Every transmit pin must be 0 in both phases from the first falling edge of core_clk
  // after rst_core_n falls, and tx_fwd_clk first high after the third rising edge after it rises.
  task automatic reset_transmit_pins();
    real offset[6] = '{0.025, 0.26, 0.475, 0.525, 0.76, 0.975};
    note("reset: transmit pins at core resets in both phases");
    generator_on = 0;
    ports_snoop(0);
    ports_credit(70, 16, 70, 16);
    host_answer = 1;
    snoop_feed = 1;
    fork
      feed_snoops();
    join_none

    foreach (offset[i]) begin
      int frames;
      frames = model.snoops.size();
      wait_cycles(40);
      frames = 0;
      foreach (model.snoops[s]) if (model.snoops[s].frame_cycle > cycle - 20) frames++;
      if (frames < 5) fail($sformatf("bench: %0d snoop frames in the 20 cycles before the reset", frames));
      tx_reset_case = $sformatf("core reset at %0.3f of a cycle", offset[i]);
      tx_reset_samples = 0;
      tx_clock_seen = 0;
      tx_reset_watch = 1;
      if (i == $size(offset) - 1) snoop_feed = 0;
      core_reset_at(offset[i], 20, 0);
      wait_cycles(3);
      tx_reset_watch = 0;
      if (!tx_clock_seen || tx_reset_samples < 40)
        fail($sformatf("bench: %s checked %0d samples", tx_reset_case, tx_reset_samples));
      note($sformatf("reset: %s, %0d transmit samples at 0", tx_reset_case, tx_reset_samples));
      if (snoop_feed) ports_enabled = 1;
    end
    after_core_reset();
  endtask

  // A core reset started by a forked process, which takes no local variables with it
  real reset_delay;
  real reset_length;

  task automatic delayed_core_reset();
    #(reset_delay);
    core_reset_hold(reset_length, 0);
  endtask

  // A read with rst_core_n asserted during its handshake: delay ns after cfg_req rises, or, with
  // after_ack, 0.5 ns after the master sees cfg_ack. A length of 0 asserts no reset. The master holds
  // cfg_req for extra cfg_clk cycles after it sees cfg_ack, which the handshake allows, and starts
  // right after the previous access.
  task automatic read_across_reset(logic [11:0] addr, real length, bit after_ack, real delay, int hold,
                                   output logic [31:0] data);
    int waited;
    if ($realtime != cfg_done_time) begin
      @(posedge cfg_clk);
      #1;
    end
    cfg_busy = 1;
    cfg_write = 0;
    cfg_addr = addr;
    cfg_wdata = read_fill.next();
    cfg_req = 1;
    reset_delay = delay;
    reset_length = length;
    if (length > 0 && !after_ack) begin
      fork
        delayed_core_reset();
      join_none
    end

    // Wait for the acknowledge
    waited = 0;
    do begin
      @(posedge cfg_clk);
      #1;
      waited++;
    end while (!cfg_ack && waited < 400);
    if (!cfg_ack) fail($sformatf("%s: no acknowledge", cfg_strict_case));
    data = cfg_rdata;
    if (length > 0 && after_ack) begin
      reset_delay = 0.5;
      fork
        delayed_core_reset();
      join_none
    end

    // Hold the request, then drop it and wait for the acknowledge to fall
    repeat (hold) begin
      @(posedge cfg_clk);
      #1;
      if (cfg_ack && cfg_rdata !== data)
        fail($sformatf("%s: cfg_rdata changes from %h to %h while cfg_ack is high", cfg_strict_case, data, cfg_rdata));
    end
    cfg_req = 0;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      #1;
      waited++;
    end while (cfg_ack && waited < 400);
    if (cfg_ack) fail($sformatf("%s: acknowledge stays high", cfg_strict_case));
    cfg_busy = 0;
    cfg_done_time = $realtime;
  endtask

  // Reads across a core reset, at cfg_clk phases moved against core_clk. A read of ID acknowledged
  // just before the reset, then a read of CONTROL, which must show the reset value. A read of a range
  // register with the reset at a point of its handshake, which returns the value before the reset or
  // the reset value.
  task automatic reset_control_access();
    logic [11:0] range_register;
    range_register = 12'h232;
    note("reset: control accesses across a core reset");
    generator_on = 0;
    ports_snoop(0);
    wait_drained("before the control accesses", 2000);
    for (int trial = 0; trial < 12; trial++) begin
      logic [31:0] data;
      logic [31:0] old_value;
      int hold;
      int start;
      int waited;
      string label;
      hold = trial % 3;
      cfg_clk_stretch = 0.37;
      old_value = rng.next() | 32'h1;
      cfg_write_reg(12'h001, 1);
      cfg_write_reg(range_register, old_value);
      wait_cycles(20);
      start = cycle;
      cfg_req_rises = 0;
      cfg_ack_rises = 0;
      cfg_strict = 1;
      if (trial % 2 == 0) begin
        label = $sformatf("read of ID with a core reset after cfg_ack, cfg_req held %0d cycles", hold);
        cfg_strict_case = label;
        read_across_reset(12'h000, 16.3, 1, 0.0, hold, data);
        if (data !== SPEC_ID) fail($sformatf("%s: ID reads %h", cfg_strict_case, data));

        // The next access starts as soon as cfg_ack has fallen
        cfg_strict_case = "read of CONTROL after the reset";
        read_across_reset(12'h001, 0.0, 0, 0.0, 0, data);
        if (data !== 0) fail($sformatf("%s: CONTROL reads %h, expected its reset value 0", cfg_strict_case, data));
      end else begin
        real delay;
        delay = 4.6 + 8.0 * (trial / 2);
        label = $sformatf("read of %h with a core reset %0.1f ns after cfg_req, cfg_req held %0d cycles",
                          range_register, delay, hold);
        cfg_strict_case = label;
        read_across_reset(range_register, 16.6, 0, delay, hold, data);
        if (data !== old_value && data !== 0)
          fail($sformatf("%s: reads %h, expected %h from before the reset or 0", cfg_strict_case, data, old_value));
      end

      // No late acknowledge once the core is out of reset
      waited = 0;
      while ((core_reset_cycle < start || core_reset_active) && waited < 100) begin
        @(posedge cfg_clk);
        waited++;
      end
      if (core_reset_cycle < start || core_reset_active) fail($sformatf("bench: %s: no core reset", label));
      repeat (6) @(posedge cfg_clk);
      if (cfg_ack_rises != cfg_req_rises)
        fail($sformatf("%s: %0d acknowledges for %0d requests", label, cfg_ack_rises, cfg_req_rises));
      cfg_strict = 0;
      note($sformatf("reset: %s, then reads %h", label, data));
      cfg_check(range_register);
      cfg_check(12'h001);
    end
    after_core_reset();
  endtask
