// Credit reserve and receive link reset cases

  // Wait until the host has built every word and cluster 0 has sent its halves
  task automatic wait_cluster0_sent(string where, int timeout);
    int start;
    start = cycle;
    while (host_todo.size() != 0 || host_high_due || half_queue0.size() != 0) begin
      @(cycle_done);
      if (cycle - start > timeout) begin
        fail($sformatf("%s: host words not built after %0d cycles", where, timeout));
        return;
      end
    end
  endtask

  // Wait until the host owes an answer to snoop s again and take it
  task automatic take_owed_answer(int s, output host_item_t it, input int timeout);
    int start;
    bit found;
    start = cycle;
    found = 0;
    while (!found) begin
      foreach (host_owed[i]) if (host_owed[i].snoop == s) found = 1;
      if (found) break;
      @(cycle_done);
      if (cycle - start > timeout) begin
        fail($sformatf("snoop for line %h was not sent again within %0d cycles", model.snoops[s].addr, timeout));
        it = response_item(model.snoops[s].entry, model.snoops[s].result);
        return;
      end
    end
    it = take_answer(s);
  endtask

  // A response that has been received and whose rule 3a counts have run out. The count of a port
  // queue with an older request to the line covers every older request decoded to that port.
  function automatic bit response_ready(int s, int first_request);
    int rw;
    logic [11:0] h;
    bit [ROOT_PORTS-1:0] matched;
    rw = model.snoops[s].response_word;
    if (rw < 0 || model.snoops[s].issue_cycle >= 0) return 0;
    if (model.word_pin_cycle(rw) + 16 > cycle) return 0;
    h = line_hash(model.snoops[s].addr);
    matched = '0;
    for (int i = first_request; i < model.requests.size(); i++)
      if (model.requests[i].port >= 0 && !model.requests[i].lost && model.requests[i].word <= rw &&
          line_hash(model.requests[i].addr) == h)
        matched[model.requests[i].port] = 1;
    for (int i = first_request; i < model.requests.size(); i++)
      if (model.requests[i].port >= 0 && !model.requests[i].lost && model.requests[i].word <= rw &&
          matched[model.requests[i].port] &&
          (model.requests[i].issue_cycle < 0 || model.requests[i].issue_cycle + 6 > cycle))
        return 0;
    return 1;
  endfunction

  // Root port p returns one header credit every 30 cycles and nothing else. Its snoops are sent
  // before the host's requests to their lines, so rule 3 holds those requests until the answers
  // come, and a write-back precedes one answer. A request needs two credits and a response one,
  // so a response that is ready must not wait while the port holds a credit.
  task automatic credits_one_at_a_time();
    int p;
    int first_request;
    int snoop_id[3];
    logic [41:0] line[3];
    host_item_t answer[3];
    int waited[3];
    int start;
    int pulses;
    note("credits: one header credit at a time with snoops outstanding for the port's lines");
    p = 1;
    ports_credit(60, 16, 60, 16);
    wait_drained("before single credits", 1000);
    stall_port(p);
    host_answer = 0;
    first_request = model.requests.size();
    for (int i = 0; i < 3; i++) begin
      line[i] = fresh_line(p);
      snoop_framed(i == 2 ? 3 : p, line[i], snoop_id[i], 100);
      if (snoop_id[i] < 0) return;
    end
    foreach (answer[i]) answer[i] = take_answer(snoop_id[i]);

    // Requests to the snooped lines, a write-back ahead of the first answer, requests after the answers
    send_read(line[0]);
    send_write(line[1]);
    send_read(line[2]);
    send_read(fresh_line(p));
    send_write(line[0]);
    host_todo.push_back(answer[0]);
    send_read(line[0]);
    host_todo.push_back(answer[2]);
    send_read(line[1]);
    host_todo.push_back(answer[1]);
    send_write(line[2]);
    host_answer = 1;

    // One credit at a time until everything has drained
    start = cycle;
    pulses = 0;
    waited = '{0, 0, 0};
    while (!(model.drained() && host_todo.size() == 0 && !host_high_due)) begin
      if ((cycle - start) % 30 == 0) begin
        header_pulses[p] = 1;
        pulses++;
      end
      @(cycle_done);
      for (int i = 0; i < 3; i++) begin
        int q;
        q = model.snoops[snoop_id[i]].port;
        if (response_ready(snoop_id[i], first_request) && model.header_count[q] >= 1) waited[i]++;
        else waited[i] = 0;
        if (waited[i] == 10)
          fail($sformatf("single credits: response for line %h waits 10 cycles with %0d header credits at port %0d",
                         line[i], model.header_count[q], q));
      end
      if (cycle - start > 1500) begin
        fail($sformatf("single credits: not drained after 1500 cycles;%s", model.pending_text()));
        break;
      end
    end
    foreach (snoop_id[i])
      if (model.snoops[snoop_id[i]].issue_cycle < 0) fail($sformatf("single credits: no response for line %h", line[i]));
    note($sformatf("credits: drained on %0d single credits in %0d cycles", pulses, cycle - start));
    ports_credit(60, 16, 60, 16);
  endtask

  // Two snoops: the write-back that the first one is owed needs a header credit, while rule 3 holds
  // every request queued for the second one's line and those requests hold every host credit. The
  // host answers the second snoop first, and everything completes with the write-back ahead of the
  // first response.
  task automatic models_answer_order();
    logic [41:0] first_line;
    logic [41:0] second_line;
    int first;
    int second;
    int writes;
    int id;
    host_item_t first_answer;
    host_item_t second_answer;
    host_item_t writeback;
    note("models: the first snoop's write-back waits for a credit, the host answers the second snoop first");
    wait_drained("before the answer order case", 1000);
    host_answer = 0;
    first_line = fresh_line(0);
    second_line = fresh_line(2);
    snoop_framed(3, first_line, first, 100);
    snoop_framed(1, second_line, second, 100);
    if (first < 0 || second < 0) return;
    first_answer = take_answer(first);
    second_answer = take_answer(second);

    // Requests to the second line fill port 2 and dispatch, then the write-back and its answer
    for (int i = 0; i < QUEUE_ENTRIES + DISPATCH_ENTRIES + 8; i++) send_read(second_line);
    writeback = write_item(first_line);
    host_todo.push_back(writeback);
    host_todo.push_back(first_answer);
    writes = host_writes_sent;
    wait_stable_credits(80);
    if (host_header_credits != 0 || host_writes_sent != writes ||
        model.port_queue[2].size() != QUEUE_ENTRIES + DISPATCH_ENTRIES)
      fail($sformatf("answer order: %0d host credits, write-back sent %0d, %0d requests held for port 2, expected 0, 0 and %0d",
                     host_header_credits, host_writes_sent - writes, model.port_queue[2].size(),
                     QUEUE_ENTRIES + DISPATCH_ENTRIES));
    if (model.snoops[first].issue_cycle >= 0 || model.snoops[second].issue_cycle >= 0)
      fail("answer order: a response issued before the host answered");

    // The answer to the second snoop needs no credit
    host_todo.push_front(second_answer);
    host_answer = 1;
    wait_drained("answer order", 3000);
    id = find_request(writeback.tag);
    if (id < 0 || model.requests[id].issue_cycle < 0 || model.snoops[first].issue_cycle < 0 ||
        model.requests[id].issue_cycle >= model.snoops[first].issue_cycle)
      fail("answer order: the write-back did not reach its root port ahead of the first response");
  endtask

  // Snoop responses held in receive FIFO 0 while cluster 1 sends nothing are flushed by a link
  // reset. Each entry whose response was not received is sent again, the entry whose response was
  // received is not, and the requests that rule 3 holds at the ports then issue.
  task automatic link_flushed_responses();
    logic [41:0] line[4];
    int snoop_id[4];
    host_item_t answer[4];
    int resends;
    int ports[4];
    note("reset: link reset with snoop responses in the receive FIFOs");
    wait_drained("before the flushed responses", 1000);
    stall_port(3);
    host_answer = 0;
    ports = '{3, 1, 2, 0};
    for (int i = 0; i < 4; i++) begin
      line[i] = fresh_line(ports[i]);
      snoop_framed(i, line[i], snoop_id[i], 100);
      if (snoop_id[i] < 0) return;
    end
    foreach (answer[i]) answer[i] = take_answer(snoop_id[i]);
    foreach (line[i]) send_read(line[i]);
    wait_host_idle(200);
    wait_cycles(30);

    // The first response is received and waits for its read at the stalled port 3
    host_todo.push_back(answer[0]);
    wait_host_idle(200);
    wait_cycles(30);
    if (model.snoops[snoop_id[0]].response_word < 0 || model.snoops[snoop_id[0]].issue_cycle >= 0)
      fail("flushed responses: the first response is not waiting at the reset");

    // The other three stay in FIFO 0
    cluster_hold[1] = 1;
    for (int i = 1; i < 4; i++) host_todo.push_back(answer[i]);
    wait_cluster0_sent("flushed responses", 100);
    wait_cycles(12);
    for (int i = 1; i < 4; i++) begin
      int rw;
      rw = model.snoops[snoop_id[i]].response_word;
      if (rw < 0 || !model.words[rw].sent0 || model.words[rw].sent1 || model.snoops[snoop_id[i]].issue_cycle >= 0)
        fail($sformatf("flushed responses: the answer for line %h is not held in FIFO 0", line[i]));
    end
    resends = model.resends_seen;
    fork
      link_reset(0, 16, 0);
      begin
        wait_cycles(1);
        cluster_hold[1] = 0;
      end
    join
    host_answer = 1;
    header_percent[3] = 70;
    wait_drained("flushed responses", 1000);
    if (model.resends_seen - resends != 3)
      fail($sformatf("flushed responses: %0d entries sent again, expected 3", model.resends_seen - resends));
    foreach (snoop_id[i]) begin
      if (model.snoops[snoop_id[i]].resends != (i == 0 ? 0 : 1))
        fail($sformatf("flushed responses: entry for line %h sent again %0d times", line[i], model.snoops[snoop_id[i]].resends));
      if (model.snoops[snoop_id[i]].issue_cycle < 0) fail($sformatf("flushed responses: no response for line %h", line[i]));
    end
  endtask

  // A write-back and its answer wait in FIFO 0 while a second snoop is framed k cycles after a
  // link reset is asserted. The host answers neither snoop from before the reset, replays the
  // write-back and answers the resent first snoop behind it. The write-back's port is stalled until
  // the answer has been received, so that the response must wait for it.
  task automatic link_snoop_on_lanes();
    int on_lanes;
    note("reset: link reset with a snoop on the transmit lanes and a write-back in the FIFOs");
    on_lanes = 0;
    for (int k = -1; k <= 2; k++) begin
      logic [41:0] first_line;
      logic [41:0] second_line;
      int first;
      int second;
      int word;
      int resends;
      int offset;
      int id;
      int responses[ROOT_PORTS];
      host_item_t answer;
      host_item_t writeback;
      wait_drained("before the snoop on the lanes", 1000);
      foreach (responses[p]) responses[p] = model.responses_seen[p];
      stall_port((k + 2) % 4);
      host_answer = 0;
      first_line = fresh_line((k + 2) % 4);
      snoop_framed((k + 1) % 4, first_line, first, 100);
      if (first < 0) return;
      answer = take_answer(first);

      // Write-back and the answer in its high-half word, held in FIFO 0
      cluster_hold[1] = 1;
      word = model.words.size();
      writeback = write_item(first_line);
      host_todo.push_back(writeback);
      host_todo.push_back(answer);
      wait_cluster0_sent("snoop on the lanes", 100);
      wait_cycles(4);
      if (model.words.size() != word + 2 || !model.words[word].sent0 || model.words[word + 1].sent1)
        fail("snoop on the lanes: the write-back is not held in FIFO 0");

      // The second snoop is framed 4 cycles after it is sampled, k cycles after the reset's start
      second_line = fresh_line(k + 1);
      snoop_from((k + 3) % 4, second_line);
      resends = model.resends_seen;
      fork
        begin
          wait_cycles(5 - k);
          link_reset((k + 1) % 2, 16, 0);
        end
        begin
          wait_cycles(7 - k);
          cluster_hold[1] = 0;
        end
      join
      second = -1;
      foreach (model.snoops[s]) if (model.snoops[s].addr == second_line && model.snoops[s].port == (k + 3) % 4) second = s;
      if (second < 0) begin
        fail("snoop on the lanes: the second snoop was not sent");
        return;
      end

      // Answer the resent first snoop behind the replayed write-back
      take_owed_answer(first, answer, 100);
      host_todo.push_back(answer);
      host_answer = 1;
      wait_host_idle(300);
      wait_cycles(30);
      if (model.snoops[first].response_word < 0 || model.snoops[first].issue_cycle >= 0)
        fail("snoop on the lanes: the answer to the resent snoop is not waiting for the write-back");
      header_percent[(k + 2) % 4] = 70;
      wait_drained("snoop on the lanes", 1000);
      offset = model.snoops[second].frame_cycle - model.link_reset_cycle;
      note($sformatf("reset: second snoop framed %0d cycles after the reset started, %0d entries sent again", offset,
                     model.resends_seen - resends));
      if (offset == 0) on_lanes++;
      if (model.snoops[first].resends != 1)
        fail($sformatf("snoop on the lanes: first entry sent again %0d times, expected once", model.snoops[first].resends));
      if (offset < 3 && model.snoops[second].resends != 1)
        fail($sformatf("snoop on the lanes: second snoop framed at %0d sent again %0d times, expected once", offset,
                       model.snoops[second].resends));
      id = find_request(writeback.tag);
      if (id < 0 || model.requests[id].lost || model.requests[id].issue_cycle < 0 ||
          model.requests[id].issue_cycle >= model.snoops[first].issue_cycle)
        fail("snoop on the lanes: the replayed write-back did not reach its root port ahead of the response");
      if (model.responses_seen[(k + 1) % 4] - responses[(k + 1) % 4] != 1 ||
          model.responses_seen[(k + 3) % 4] - responses[(k + 3) % 4] != 1)
        fail("snoop on the lanes: the two entries did not get exactly one response each");
    end
    if (on_lanes == 0) fail("snoop on the lanes: no second snoop was on the transmit lanes as the reset started");
  endtask
