// Ordering cases of the design review

  // Snoop from port p for line a sent at or after index first, or -1
  function automatic int snoop_at(int first, int p, logic [41:0] a);
    for (int i = first; i < model.snoops.size(); i++) if (model.snoops[i].port == p && model.snoops[i].addr == a) return i;
    return -1;
  endfunction

  task automatic wait_response_issued(int s, int timeout, string where);
    int start;
    start = cycle;
    while (model.snoops[s].issue_cycle < 0) begin
      @(cycle_done);
      if (cycle - start > timeout) begin
        fail($sformatf("%s: response for line %h not issued after %0d cycles", where, model.snoops[s].addr, timeout));
        return;
      end
    end
  endtask

  // A snoop that was framed, so that its answer has an entry
  function automatic bit framed(int s);
    return s >= 0 && model.snoops[s].frame_cycle >= 0;
  endfunction

  // Stop a port's header credits and leave it exactly the reserved one. The reads that use up the
  // others go to fresh lines, because an alias of an outstanding snoop may wait at the head.
  task automatic hold_reserve(int p);
    header_percent[p] = 0;
    header_pulses[p] = 0;
    wait_cycles(4);
    for (int round = 0; round < 4 && model.header_count[p] > 1; round++) begin
      int n;
      n = model.header_count[p] - 1;
      for (int i = 0; i < n; i++) send_read(fresh_line(p));
      wait_host_idle(200);
      wait_cycles(16);
    end
    if (model.header_count[p] == 0) header_pulses[p] = 1;
    wait_cycles(3);
    if (model.header_count[p] != 1)
      fail($sformatf("bench: port %0d holds %0d header credits, expected the reserved one", p, model.header_count[p]));
  endtask

  // Fill a port queue whose credits are stopped, with dispatch left empty
  task automatic fill_port(int p);
    for (int i = 0; i < QUEUE_ENTRIES; i++) send_read(line_for_port(p));
    wait_host_idle(1000);
    wait_cycles(20);
    if (model.port_queue[p].size() != QUEUE_ENTRIES)
      fail($sformatf("bench: port %0d holds %0d requests, expected %0d", p, model.port_queue[p].size(), QUEUE_ENTRIES));
  endtask

  task automatic ordering_review_cases();
    ordering_tag_slots();
    ordering_snoop_counts();
    ordering_transport_recheck();
    ordering_response_full_port();
    ordering_response_past_full_port();
    ordering_writeback_entries();
    ordering_entries_every_port();
    ordering_writeback_dispatch_entries();
    ordering_alias_writeback();
  endtask

  // With every port at its reserved credit, each round puts one read into the next slot of each port
  // queue. The snoop for the read must wait until a credit lets the read issue, and a snoop for the
  // same line after the issue must not wait. The 129 rounds take every slot of every queue.
  task automatic ordering_tag_slots();
    logic [41:0] line[ROOT_PORTS];
    logic [11:0] tag[ROOT_PORTS];
    int snoop[ROOT_PORTS];
    int delay;
    note("ordering: a snoop against each slot of each port queue");
    wait_drained("before the slot sweep", 1000);
    for (int p = 0; p < ROOT_PORTS; p++) hold_reserve(p);
    delay = host_answer_delay;
    host_answer_delay = 0;
    for (int k = 0; k <= QUEUE_ENTRIES; k++) begin
      int n;
      for (int p = 0; p < ROOT_PORTS; p++) begin
        if (model.header_count[p] != 1)
          fail($sformatf("bench: slot round %0d starts with %0d header credits at port %0d", k, model.header_count[p], p));
        line[p] = fresh_line(p);
        tag[p] = next_tag;
        send_read(line[p]);
      end
      wait_host_idle(100);
      wait_cycles(10);
      n = model.snoops.size();
      for (int p = 0; p < ROOT_PORTS; p++) snoop_from((p + 1) % ROOT_PORTS, line[p]);
      wait_cycles(10);

      // Check that every snoop still waits
      for (int p = 0; p < ROOT_PORTS; p++) begin
        int id;
        id = find_request(tag[p]);
        snoop[p] = snoop_at(n, (p + 1) % ROOT_PORTS, line[p]);
        if (id < 0 || snoop[p] < 0)
          fail($sformatf("bench: slot round %0d lost the read or the snoop of port %0d", k, p));
        else if (model.requests[id].issue_cycle >= 0)
          fail($sformatf("bench: slot round %0d read issued at port %0d before its snoop was checked", k, p));
        else if (model.snoops[snoop[p]].frame_cycle >= 0)
          fail($sformatf("slot round %0d: snoop for line %h left at %0d while its read waits in port %0d", k, line[p],
                         model.snoops[snoop[p]].frame_cycle, p));
      end

      // Give credits for the read and the port's two responses of the round
      for (int p = 0; p < ROOT_PORTS; p++) header_pulses[p] = 3;
      for (int p = 0; p < ROOT_PORTS; p++) if (snoop[p] >= 0) wait_response_issued(snoop[p], 100, "slot sweep");

      // Snoop the freed slots
      n = model.snoops.size();
      for (int p = 0; p < ROOT_PORTS; p++) snoop_from((p + 1) % ROOT_PORTS, line[p]);
      wait_cycles(10);
      check_group_latency(n, $sformatf("slot round %0d, freed slots", k));
      for (int i = n; i < model.snoops.size(); i++) wait_response_issued(i, 100, "freed slot");
      wait_cycles(2);
    end
    host_answer_delay = delay;
    ports_credit(70, 16, 70, 16);
    wait_drained("slot sweep", 500);
  endtask

  // Each port queue holds n reads at a snoop's check, the last of them to the snooped line, and one
  // credit at a time lets them issue. The snoop must wait for all n, for n from 1 to 8 and for a
  // snoop from each port against each queue.
  task automatic ordering_snoop_counts();
    note("ordering: snoops against queues of 1 to 8 reads");
    wait_drained("before the snoop counts", 1000);
    for (int p = 0; p < ROOT_PORTS; p++) hold_reserve(p);
    for (int r = 0; r < 32; r++) begin
      logic [41:0] line[ROOT_PORTS];
      logic [11:0] tag[ROOT_PORTS];
      int snoop[ROOT_PORTS];
      int n;
      int turn;
      int first;
      n = 1 + r % 8;
      turn = r / 8;
      for (int q = 0; q < ROOT_PORTS; q++) begin
        for (int i = 0; i < n - 1; i++) send_read(fresh_line(q));
        line[q] = fresh_line(q);
        tag[q] = next_tag;
        send_read(line[q]);
      end
      wait_host_idle(200);
      wait_cycles(10);
      first = model.snoops.size();
      for (int q = 0; q < ROOT_PORTS; q++) snoop_from((q + turn) % ROOT_PORTS, line[q]);
      wait_cycles(8);
      for (int i = 0; i < n; i++) begin
        for (int q = 0; q < ROOT_PORTS; q++) header_pulses[q] = 1;
        wait_cycles(3);
      end

      // Check each snoop against its read, then give back the credit of its response
      for (int q = 0; q < ROOT_PORTS; q++) begin
        int id;
        id = find_request(tag[q]);
        snoop[q] = snoop_at(first, (q + turn) % ROOT_PORTS, line[q]);
        if (id < 0 || snoop[q] < 0) begin
          fail($sformatf("bench: snoop count round %0d lost the read or the snoop of port %0d", r, q));
        end else begin
          wait_response_issued(snoop[q], 100, $sformatf("snoop count round %0d", r));
          if (model.requests[id].issue_cycle < 0 || model.snoops[snoop[q]].frame_cycle <= model.requests[id].issue_cycle)
            fail($sformatf("snoop count round %0d: snoop from port %0d left at %0d, before the last of %0d reads at port %0d issued",
                           r, (q + turn) % ROOT_PORTS, model.snoops[snoop[q]].frame_cycle, n, q));
        end
      end
      for (int q = 0; q < ROOT_PORTS; q++) header_pulses[q] = 1;
      wait_cycles(4);
    end
    ports_credit(70, 16, 70, 16);
    wait_drained("snoop counts", 500);
  endtask

  // Reads wait in dispatch behind a full port queue, and each credit moves one of them through the
  // transport register into the queue. Each read's snoop is sent from 3 cycles before that credit to
  // 9 after it, so that it is checked while the read is in dispatch, in transport or in the queue. A
  // snoop may leave only after its read has issued.
  task automatic ordering_transport_recheck();
    for (int q = 0; q < ROOT_PORTS; q++) begin
      logic [41:0] line[4];
      logic [11:0] tag[4];
      int first;
      note($sformatf("ordering: snoops against reads leaving dispatch for port %0d", q));
      wait_drained("before the recheck", 1000);
      hold_reserve(q);
      fill_port(q);
      for (int k = 0; k < 4; k++) begin
        line[k] = fresh_line(q);
        tag[k] = next_tag;
        send_read(line[k]);
      end
      wait_host_idle(100);
      wait_cycles(20);
      if (model.port_queue[q].size() != QUEUE_ENTRIES + 4 || model.header_count[q] != 1)
        fail($sformatf("bench: port %0d expects %0d requests with %0d header credits before the recheck", q,
                       model.port_queue[q].size(), model.header_count[q]));
      first = model.snoops.size();
      for (int k = 0; k < 4; k++) begin
        int offset;
        offset = 3 * k + q - 3;
        if (offset < 0) begin
          snoop_from(k, line[k]);
          wait_cycles(-offset);
          header_pulses[q] = 1;
        end else begin
          header_pulses[q] = 1;
          wait_cycles(offset);
          snoop_from(k, line[k]);
        end
        wait_cycles(12);
      end
      header_percent[q] = 100;
      header_cap[q] = 64;
      wait_drained("recheck", 2000);
      for (int k = 0; k < 4; k++) begin
        int id;
        int s;
        id = find_request(tag[k]);
        s = snoop_at(first, k, line[k]);
        if (id < 0 || s < 0)
          fail($sformatf("bench: recheck at port %0d lost read or snoop %0d", q, k));
        else if (model.snoops[s].frame_cycle <= model.requests[id].issue_cycle)
          fail($sformatf("recheck at port %0d: snoop for line %h sent %0d cycles from a credit left at %0d, before its read issued at %0d",
                         q, line[k], 3 * k + q - 3, model.snoops[s].frame_cycle, model.requests[id].issue_cycle));
      end
      header_percent[q] = 70;
      header_cap[q] = 16;
    end
  endtask

  // A response for port 0 while its queue and dispatch are full. With a read of the line still in
  // dispatch, received before the response, the response waits for it although a credit is left.
  // Then, with credits every cycle so that dispatch writes port 0 in the response's arrival cycle, a
  // response for a line that nothing waits for must issue ahead of the queued requests.
  task automatic ordering_response_full_port();
    for (int v = 0; v < 5; v++) begin
      logic [41:0] line;
      logic [11:0] tag;
      int s;
      int id;
      int fill;
      host_item_t answer;
      note($sformatf("ordering: response with port 0 and dispatch full, case %0d", v));
      wait_drained("before the full port 0", 1500);
      hold_reserve(0);
      fill = QUEUE_ENTRIES + DISPATCH_ENTRIES - (v == 0 ? 1 : 0);
      for (int i = 0; i < fill; i++) send_read(line_for_port(0));
      wait_stable_credits(60);
      line = fresh_line(0);
      host_answer = 0;
      snoop_framed(0, line, s, 100);
      if (!framed(s)) begin
        host_answer = 1;
        continue;
      end
      answer = take_answer(s);
      host_answer = 1;
      if (v == 0) begin
        // Put a read of the line into the last dispatch entry
        tag = next_tag;
        send_read(line);
        host_todo.push_back(answer);
        wait_host_idle(200);
        wait_stable_credits(40);
        if (host_header_credits != 0 || model.port_queue[0].size() != QUEUE_ENTRIES + DISPATCH_ENTRIES)
          fail($sformatf("bench: port 0 expects %0d requests with %0d host credits, not full", model.port_queue[0].size(),
                         host_header_credits));
        wait_cycles(40);
        if (model.snoops[s].issue_cycle >= 0)
          fail("full port 0: the response issued on the reserved credit ahead of an older read of its line in dispatch");
        header_percent[0] = 100;
        header_cap[0] = 64;
        wait_response_issued(s, 800, "full port 0");
        id = find_request(tag);
        if (id >= 0 && model.requests[id].issue_cycle >= model.snoops[s].issue_cycle)
          fail("full port 0: the response issued no later than the older read of its line");
      end else begin
        int left;
        if (host_header_credits != 0 || model.port_queue[0].size() != QUEUE_ENTRIES + DISPATCH_ENTRIES)
          fail($sformatf("bench: port 0 expects %0d requests with %0d host credits, not full", model.port_queue[0].size(),
                         host_header_credits));
        model.strict_headers[0] = 1;
        header_percent[0] = 100;
        header_cap[0] = 64;
        wait_cycles(v + 1);
        host_todo.push_back(answer);
        wait_response_issued(s, 100, "port 0 draining");
        left = model.port_queue[0].size();
        if (model.snoops[s].issue_cycle >= 0) begin
          note($sformatf("ordering: response issued %0d cycles after its answer reached the pins, %0d requests queued",
                         model.snoops[s].issue_cycle - model.word_pin_cycle(model.snoops[s].response_word), left));
          if (left < QUEUE_ENTRIES / 2)
            fail($sformatf("port 0 draining: the response issued with only %0d requests left ahead of it", left));
        end
      end
      wait_drained("full port 0", 1500);
      model.strict_headers[0] = 0;
      header_percent[0] = 70;
      header_cap[0] = 16;
    end
  endtask

  // Each port in turn holds its reserved credit with its queue and the dispatch queue full of its
  // reads. A response of that port for a line that no request uses must issue on the reserved credit
  // ahead of all of them, so it must not wait on the queued requests of its own or any other port.
  task automatic ordering_response_past_full_port();
    for (int q = 0; q < ROOT_PORTS; q++) begin
      int s;
      host_item_t answer;
      note($sformatf("ordering: response past port %0d and dispatch full", q));
      wait_drained("before a full port", 1500);
      hold_reserve(q);
      for (int i = 0; i < QUEUE_ENTRIES + DISPATCH_ENTRIES; i++) send_read(line_for_port(q));
      wait_stable_credits(60);
      if (host_header_credits != 0 || model.port_queue[q].size() != QUEUE_ENTRIES + DISPATCH_ENTRIES)
        fail($sformatf("bench: port %0d expects %0d requests with %0d host credits, not full", q,
                       model.port_queue[q].size(), host_header_credits));
      host_answer = 0;
      snoop_framed(q, fresh_line(q), s, 100);
      host_answer = 1;
      if (framed(s)) begin
        answer = take_answer(s);
        host_todo.push_back(answer);
        wait_host_idle(100);
        wait_cycles(40);
        if (model.snoops[s].issue_cycle < 0)
          fail($sformatf("full port %0d: a response with no request to its line did not issue on the reserved credit", q));
      end
      header_percent[q] = 100;
      header_cap[q] = 64;
      wait_drained("full port", 1500);
      header_percent[q] = 70;
      header_cap[q] = 16;
    end
  endtask

  // Write-backs against the response of their snoop, each held in turn by rule 3 and by credits,
  // with one more tracker entry kept outstanding each round so that the rounds go through every
  // entry. Then the response in the write-back's header word, where the write-back comes after it.
  task automatic ordering_writeback_entries();
    int used[TRACKER_ENTRIES];
    int e;
    note("ordering: write-backs against their responses in every tracker entry");
    wait_drained("before the write-back rounds", 1000);
    ports_credit(100, 4, 100, 16);
    foreach (used[i]) used[i] = 0;
    host_answer = 0;
    for (int k = 0; k < TRACKER_ENTRIES; k++) begin
      writeback_held_by_rule3(k % ROOT_PORTS, k % 2 == 0, e);
      if (e >= 0) used[e]++;
      writeback_in_high_word((k + 1) % ROOT_PORTS, k % 2 == 1, e);
      if (e >= 0) used[e]++;
      if (k < TRACKER_ENTRIES - 1) begin
        int s;
        snoop_framed(k % ROOT_PORTS, fresh_line(k % ROOT_PORTS), s, 100);
      end
    end
    foreach (used[i]) if (used[i] == 0) fail($sformatf("write-back rounds: no round used tracker entry %0d", i));
    host_answer = 1;
    wait_drained("write-back rounds", 1000);
    for (int k = 0; k < 4; k++) writeback_in_header_word(k, k % 2 == 0);
    ports_credit(70, 16, 70, 16);
  endtask

  // Two reads of a snooped line at each port, with the snoop in every tracker entry in turn. Entries
  // below the round's own are kept outstanding by snoops whose answers wait until the port is done.
  task automatic ordering_entries_every_port();
    int used[ROOT_PORTS][TRACKER_ENTRIES];
    int e;
    int s;
    note("ordering: reads held behind every tracker entry at every port");
    wait_drained("before the entry rounds", 1000);
    ports_credit(100, 4, 100, 16);
    foreach (used[q, k]) used[q][k] = 0;
    for (int q = 0; q < ROOT_PORTS; q++) begin
      hold_reserve(q);
      host_answer = 0;
      for (int k = 0; k < TRACKER_ENTRIES; k++) begin
        held_reads_round(q, e);
        if (e >= 0) used[q][e]++;
        if (k < TRACKER_ENTRIES - 1) snoop_framed((q + 2) % ROOT_PORTS, fresh_line(q), s, 100);
      end
      host_answer = 1;
      header_percent[q] = 100;
      wait_drained("entry rounds", 1000);
    end
    foreach (used[q, k]) if (used[q][k] == 0) fail($sformatf("entry rounds: no round used tracker entry %0d at port %0d", k, q));
    ports_credit(70, 16, 70, 16);
  endtask

  // The snoop comes from the next port, and the line's hash is all ones (bit 11 aside where the
  // decode ties it to the port). Port q holds two header credits, so rule 3 alone holds the first
  // read until the answer. The first read then issues and the second waits for a credit, and the
  // response must wait for the second read too.
  task automatic held_reads_round(int q, output int entry);
    logic [41:0] line;
    logic [11:0] first_tag;
    logic [11:0] second_tag;
    int p;
    int s;
    host_item_t answer;
    entry = -1;
    p = (q + 1) % ROOT_PORTS;
    line = line_with_hash(q, 12'hFFF);
    snoop_framed(p, line, s, 100);
    if (!framed(s)) return;
    entry = model.snoops[s].entry;
    answer = take_answer(s);

    // Hold the first read by rule 3 with two credits
    header_pulses[q] = 1;
    first_tag = next_tag;
    send_read(line);
    second_tag = next_tag;
    send_read(line);
    wait_host_idle(100);
    wait_cycles(16);
    if (model.header_count[q] != 2)
      fail($sformatf("bench: port %0d holds %0d header credits, expected 2", q, model.header_count[q]));
    if (issue_of(first_tag) >= 0)
      fail($sformatf("entry rounds: a read of line %h issued at port %0d before the answer for entry %0d", line, q, entry));

    // Answer, and keep the second read waiting for a credit
    host_todo.push_back(answer);
    wait_host_idle(100);
    wait_cycles(20);
    if (issue_of(first_tag) < 0)
      fail($sformatf("entry rounds: the first read at port %0d did not issue after the answer for entry %0d", q, entry));
    if (model.snoops[s].issue_cycle >= 0)
      fail($sformatf("entry rounds: the response of entry %0d issued while an older read of its line waits at port %0d",
                     entry, q));
    header_pulses[q] = 1;
    wait_response_issued(s, 100, "entry rounds");
    if (issue_of(second_tag) < 0 || issue_of(second_tag) >= model.snoops[s].issue_cycle)
      fail($sformatf("entry rounds: the response of entry %0d issued ahead of the second read at port %0d", entry, q));
  endtask

  // The write-back comes after the snoop left and has the credits to issue, but rule 3 holds it until
  // the answer, which the host sends in a later word. It must then issue ahead of the response.
  task automatic writeback_held_by_rule3(int q, bit same_port, output int entry);
    logic [41:0] line;
    logic [11:0] tag;
    int p;
    int s;
    int id;
    host_item_t answer;
    entry = -1;
    p = same_port ? q : (q + 1) % ROOT_PORTS;
    hold_reserve(q);
    header_pulses[q] = 1;
    line = fresh_line(q);
    snoop_framed(p, line, s, 100);
    if (!framed(s)) return;
    entry = model.snoops[s].entry;
    answer = take_answer(s);
    tag = next_tag;
    send_write(line);
    wait_host_idle(100);
    wait_cycles(30);
    id = find_request(tag);
    if (id < 0 || model.header_count[q] != 2)
      fail($sformatf("bench: write-back at port %0d lost or %0d header credits", q, model.header_count[q]));
    else if (model.requests[id].issue_cycle >= 0)
      fail($sformatf("write-back held by rule 3: issued at port %0d before the answer for entry %0d", q, entry));
    host_todo.push_back(answer);
    wait_response_issued(s, 100, "write-back held by rule 3");
    if (id >= 0 && (model.requests[id].issue_cycle < 0 || model.requests[id].issue_cycle >= model.snoops[s].issue_cycle))
      fail($sformatf("write-back held by rule 3: the response of entry %0d issued ahead of the write-back", entry));
    header_percent[q] = 100;
  endtask

  // The answer rides in the write-back's high-half word, so the write-back counts as received first.
  // The write-back's port has only the reserved credit, and the response must wait for it.
  task automatic writeback_in_high_word(int q, bit same_port, output int entry);
    logic [41:0] line;
    int p;
    int s;
    int id;
    host_item_t answer;
    host_item_t writeback;
    entry = -1;
    p = same_port ? q : (q + 2) % ROOT_PORTS;
    hold_reserve(q);
    line = fresh_line(q);
    snoop_framed(p, line, s, 100);
    if (!framed(s)) return;
    entry = model.snoops[s].entry;
    answer = take_answer(s);
    writeback = write_item(line);
    host_todo.push_back(writeback);
    host_todo.push_back(answer);
    wait_host_idle(100);
    wait_cycles(30);
    id = find_request(writeback.tag);
    if (id < 0 || model.snoops[s].response_word != model.requests[id].word)
      fail($sformatf("bench: the answer for entry %0d is not in the write-back's high-half word", entry));
    else if (model.snoops[s].issue_cycle >= 0)
      fail($sformatf("response in the high-half word: entry %0d issued while its write-back waits at port %0d", entry, q));
    header_pulses[q] = 1;
    wait_response_issued(s, 100, "response in the high-half word");
    if (id >= 0 && (model.requests[id].issue_cycle < 0 || model.requests[id].issue_cycle >= model.snoops[s].issue_cycle))
      fail($sformatf("response in the high-half word: entry %0d issued ahead of its write-back", entry));
    header_percent[q] = 100;
  endtask

  // The answer rides in the write-back's header word, so the write-back counts as received after it.
  // The response's port has no header credit, and the write-back must wait for the response.
  task automatic writeback_in_header_word(int q, bit same_port);
    logic [41:0] line;
    int p;
    int s;
    int id;
    host_item_t answer;
    host_item_t writeback;
    p = same_port ? q : (q + 3) % ROOT_PORTS;
    note($sformatf("ordering: response in the write-back's header word, ports %0d and %0d", p, q));
    wait_drained("before the header-word case", 500);

    // Use up the reserved credit
    hold_reserve(p);
    snoop_framed(p, fresh_line(p), s, 100);
    if (s >= 0) wait_response_issued(s, 100, "reserve use");
    wait_cycles(3);
    if (model.header_count[p] != 0) fail($sformatf("bench: port %0d keeps %0d header credits", p, model.header_count[p]));

    host_answer = 0;
    line = fresh_line(q);
    snoop_framed(p, line, s, 100);
    host_answer = 1;
    if (!framed(s)) return;
    answer = take_answer(s);
    writeback = write_item(line);
    writeback.with_response = 1;
    writeback.entry = answer.entry;
    writeback.result = answer.result;
    host_todo.push_back(writeback);
    wait_host_idle(100);
    wait_cycles(30);
    id = find_request(writeback.tag);
    if (id < 0 || model.snoops[s].response_word != model.requests[id].header_word)
      fail("bench: the answer is not in the write-back's header word");
    else if (model.requests[id].issue_cycle >= 0)
      fail($sformatf("response in the header word: the write-back issued at port %0d before the response", q));
    header_pulses[p] = 3;
    wait_response_issued(s, 100, "response in the header word");
    wait_cycles(20);
    if (id >= 0 && model.requests[id].issue_cycle <= model.snoops[s].issue_cycle)
      fail("response in the header word: the write-back issued no later than the response");
    header_percent[p] = 100;
    wait_drained("response in the header word", 500);
  endtask

  // A write-back waits in dispatch behind a read for a full port while the answer to its snoop comes
  // in a later word, so the response must wait for it. Each round writes one dispatch entry behind the
  // head, and 124 rounds put the write-back into every such entry with each port.
  task automatic ordering_writeback_dispatch_entries();
    for (int batch = 0; batch < 2; batch++) begin
      int full;
      int rounds;
      full = batch;
      rounds = batch == 0 ? 3 * (DISPATCH_ENTRIES - 1) : DISPATCH_ENTRIES - 1;
      note($sformatf("ordering: write-backs in dispatch behind a read for full port %0d", full));
      wait_drained("before the write-backs in dispatch", 1000);
      ports_credit(100, 8, 100, 16);
      hold_reserve(full);
      fill_port(full);
      host_answer = 0;
      for (int r = 0; r < rounds; r++) begin
        logic [41:0] line;
        logic [11:0] tag;
        int q;
        int s;
        int id;
        int sent;
        host_item_t answer;
        q = batch == 0 ? 1 + r % 3 : 0;
        line = fresh_line(q);
        snoop_framed(q, line, s, 100);
        if (!framed(s)) break;
        answer = take_answer(s);
        send_read(fresh_line(full));
        tag = next_tag;
        sent = host_writes_sent;
        send_write(line);
        while (host_writes_sent == sent || host_high_due) @(cycle_done);
        host_todo.push_back(answer);
        wait_host_idle(100);
        wait_cycles(16);
        id = find_request(tag);
        if (model.snoops[s].issue_cycle >= 0)
          fail($sformatf("write-back in dispatch, round %0d: the response for port %0d issued ahead of its write-back", r, q));
        else if (id < 0 || model.requests[id].issue_cycle >= 0 || model.header_count[full] != 1)
          fail($sformatf("bench: write-back in dispatch, round %0d, left dispatch early", r));
        header_pulses[full] = 1;
        wait_response_issued(s, 100, "write-back in dispatch");
      end
      host_answer = 1;
      header_percent[full] = 100;
      header_cap[full] = 64;
      wait_drained("write-backs in dispatch", 1000);
    end
    ports_credit(70, 16, 70, 16);
  endtask

  // Reads of a line that aliases a snooped line fill the port queue and dispatch, and the host then
  // needs a header credit for the write-back that goes ahead of its answer. Only a compare of the line
  // address in rule 3 lets the reads issue. A stall with no progress is reported as a deadlock, and
  // the host then answers without the write-back, so that the rest of the run can go on.
  task automatic ordering_alias_writeback();
    logic [41:0] line;
    logic [41:0] alias_line;
    int s;
    int quiet;
    int progress;
    host_item_t answer;
    note("ordering: write-back of a snooped line behind reads of an alias");
    wait_drained("before the alias write-back", 1000);
    ports_credit(100, 64, 100, 64);
    line = fresh_line(1);
    alias_line = alias_for_port(line, 2);
    host_answer = 0;
    snoop_framed(0, line, s, 100);
    host_answer = 1;
    if (!framed(s)) return;
    answer = take_answer(s);
    for (int i = 0; i < QUEUE_ENTRIES + DISPATCH_ENTRIES; i++) send_read(alias_line);
    host_todo.push_back(write_item(line));
    host_todo.push_back(answer);

    // Watch the host's requests and the ports' headers
    progress = -1;
    quiet = 0;
    while (host_todo.size() != 0 || model.snoops[s].issue_cycle < 0) begin
      int now;
      @(cycle_done);
      now = host_requests_sent;
      for (int p = 0; p < ROOT_PORTS; p++) now += model.header_seen[p];
      if (now != progress) begin
        progress = now;
        quiet = 0;
      end else begin
        quiet++;
      end
      if (quiet == 300) begin
        fail($sformatf("alias write-back: deadlock, nothing sent or issued for 300 cycles with entry %0d (line %h) outstanding, %0d reads of alias %h queued at port %0d, the host at %0d header credits with %0d items left and the write-back unsent",
                       model.snoops[s].entry, line, model.port_queue[model.decode(alias_line)].size(), alias_line,
                       model.decode(alias_line), host_header_credits, host_todo.size()));
        host_todo.delete();
        host_todo.push_back(answer);
      end
      if (quiet == 600) begin
        fail("alias write-back: no progress after the answer without the write-back");
        break;
      end
    end
    wait_drained("alias write-back", 1500);
    ports_credit(70, 16, 70, 16);
  endtask

  // One port holds reads without credits while the other three take reads, half of them to aliases of
  // the held lines. First with no stale requests, then after a decode change once the held port has
  // issued what was decoded before it. The other ports must keep one request a cycle.
  task automatic decode_alias_throughput();
    int glitches;
    glitches = glitch_percent;
    for (int phase = 0; phase < 2; phase++) begin
      logic [41:0] held[$];
      int tags[$];
      int first;
      int last;
      int waiting;
      if (phase == 0) note("decode: aliases of a stalled port's lines at the others, no decode change");
      else note("decode: aliases of a stalled port's lines at the others, after a decode change");
      wait_drained("before the alias throughput", 1000);
      ports_credit(100, 64, 100, 64);
      hold_reserve(0);
      if (phase == 1) begin
        for (int i = 0; i < 30; i++) send_read(line_for_port(0));
        wait_host_idle(300);
        wait_cycles(20);
        cfg_write_reg(window_addr(2) + 6, model.reg_read(window_addr(2) + 6));
        header_pulses[0] = 30;
        for (int i = 0; i < 200 && model.port_queue[0].size() != 0; i++) @(cycle_done);
        if (model.port_queue[0].size() != 0) fail("bench: port 0 keeps requests from before the decode change");
        wait_cycles(10);
      end
      for (int i = 0; i < 30; i++) begin
        held.push_back(line_for_port(0));
        send_read(held[i]);
      end
      wait_host_idle(300);
      wait_cycles(20);
      glitch_percent = 0;
      model.latency_limit = 12;
      model.latency_limit_mask = 4'b1110;
      for (int i = 0; i < 300; i++) begin
        logic [41:0] a;
        int p;
        p = 1 + i % 3;
        a = i % 2 == 0 ? alias_for_port(held[i % 30], p) : line_for_port(p);
        if (model.decode(a) == 0) a = line_for_port(p);
        tags.push_back(next_tag);
        send_read(a);
      end
      wait_host_idle(1000);
      wait_issued(12'(tags[tags.size() - 1]), 100);
      model.latency_limit = 0;
      glitch_percent = glitches;
      first = 32'h7FFF_FFFF;
      last = 0;
      waiting = 0;
      foreach (tags[i]) begin
        int id;
        id = find_request(12'(tags[i]));
        if (id < 0 || model.requests[id].issue_cycle < 0) begin
          waiting++;
        end else begin
          if (model.requests[id].issue_cycle < first) first = model.requests[id].issue_cycle;
          if (model.requests[id].issue_cycle > last) last = model.requests[id].issue_cycle;
        end
      end
      if (waiting != 0) begin
        fail($sformatf("alias throughput: %0d of %0d requests at ports 1 to 3 still wait", waiting, tags.size()));
      end else begin
        note($sformatf("decode: %0d requests at ports 1 to 3 in %0d cycles", tags.size(), last - first + 1));
        if ((last - first + 1) * 95 > tags.size() * 100)
          fail($sformatf("alias throughput: %0d requests took %0d cycles at the other ports, below 0.95 a cycle",
                         tags.size(), last - first + 1));
      end
      header_percent[0] = 100;
      wait_drained("alias throughput", 2000);
    end
    ports_credit(80, 16, 80, 16);
  endtask

  // A backlog of lines drains under a line credit every cycle while writes stream into the same port.
  // An extra read after every fourth write moves the stream's low halves to the other phase against
  // the drains.
  task automatic errors_drain_with_stream();
    for (int p = 0; p < ROOT_PORTS; p++) begin
      note($sformatf("errors: backlog at port %0d drains against a write stream", p));
      wait_drained("before the drain against a stream", 1000);
      line_percent[p] = 0;
      header_percent[p] = 100;
      wait_cycles(4);

      // Use up the line credits left at the slice
      for (int round = 0; round < 4 && model.line_count[p] > 0; round++) begin
        int n;
        n = model.line_count[p];
        for (int i = 0; i < n; i++) send_write(line_for_port(p));
        wait_host_idle(1000);
        wait_cycles(20);
      end
      for (int i = 0; i < 24; i++) send_write(line_for_port(p));
      wait_host_idle(500);
      wait_cycles(30);
      if (model.line_queue[p].size() != 24)
        fail($sformatf("bench: port %0d holds %0d lines instead of a backlog of 24", p, model.line_queue[p].size()));

      // Keep a few line credits unused
      model.strict_lines[p] = 1;
      line_percent[p] = 100;
      line_cap[p] = 4;
      for (int i = 0; i < 48; i++) begin
        send_write(line_for_port(p));
        send_read(line_for_port((p + 1 + i % 3) % ROOT_PORTS));
        if (i % 4 == 3) send_read(line_for_port((p + 1) % ROOT_PORTS));
      end
      wait_host_idle(500);
      if (model.line_queue[p].size() < 8)
        fail($sformatf("bench: the backlog at port %0d fell to %0d lines during the stream", p, model.line_queue[p].size()));
      wait_drained("drain against a stream", 1000);
      model.strict_lines[p] = 0;
      line_percent[p] = 80;
      line_cap[p] = 16;
      header_percent[p] = 80;
    end
  endtask
