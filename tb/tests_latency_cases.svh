// Snoop latency beside held snoops

  // Port q holds a read of line L behind another read at its reserved credit. Ports a and c snoop L,
  // which must wait for the read, and port d snoops line N at the same edge. Port b snoops line M at
  // the next edge, or at the same one when together is set. No pending request matches N or M, and
  // at most three snoops are ahead of either, so each must reach the pins within 7 cycles of the edge
  // that samples it. Port q returns its credits from delay cycles after the snoops are sampled.
  // A lone snoop from port last first sets where the round-robin choice of the transmit slot starts.
  // With swap set, ports b and d exchange their roles.
  task automatic latency_beside_held(int a, int q, int last, bit swap, bit together, int delay, inout int worst);
    int b;
    int c;
    int d;
    int id;
    int n;
    int snoop[4];
    int sampled;
    int lone;
    logic [41:0] first_line;
    logic [41:0] held_line;
    logic [41:0] line_n;
    logic [41:0] line_m;
    logic [11:0] held_tag;
    string where;
    b = (a + (swap ? 3 : 1)) % ROOT_PORTS;
    c = (a + 2) % ROOT_PORTS;
    d = (a + (swap ? 1 : 3)) % ROOT_PORTS;
    where = $sformatf("L from ports %0d and %0d, N from %0d, M from %0d %s, read of L at port %0d with credits at %0d, last snoop from %0d",
                      a, c, d, b, together ? "at the same edge" : "one edge later", q, delay, last);
    wait_drained(where, 1000);
    snoop_framed(last, fresh_line(last), lone, 50);
    if (lone >= 0) wait_response_issued(lone, 100, where);
    hold_reserve(q);

    // Two reads at port q, the second to L
    first_line = fresh_line(q);
    do held_line = fresh_line(q); while (line_hash(held_line) == line_hash(first_line));
    send_read(first_line);
    held_tag = next_tag;
    send_read(held_line);
    wait_host_idle(100);
    wait_cycles(PENDING_BY + 3);
    id = find_request(held_tag);
    if (id < 0 || model.requests[id].issue_cycle >= 0 || model.port_queue[q].size() != 2) begin
      fail($sformatf("bench: %s: the two reads are not waiting at port %0d", where, q));
      header_percent[q] = 100;
      return;
    end

    // Lines that no pending request and no other snoop of the round share a hash with
    do line_n = fresh_line(rng.below(ROOT_PORTS));
    while (line_hash(line_n) == line_hash(held_line) || line_hash(line_n) == line_hash(first_line));
    do line_m = fresh_line(rng.below(ROOT_PORTS));
    while (line_hash(line_m) == line_hash(held_line) || line_hash(line_m) == line_hash(first_line) ||
           line_hash(line_m) == line_hash(line_n));

    // Snoops, sampled at the second edge from here, and M's one edge later unless together
    n = model.snoops.size();
    snoop_from(a, held_line);
    snoop_from(c, held_line);
    snoop_from(d, line_n);
    if (together) snoop_from(b, line_m);
    sampled = cycle + 2;
    for (int k = 0; k <= delay + 1; k++) begin
      if (k == 1 && !together) snoop_from(b, line_m);
      if (k == delay) header_pulses[q] = 2;
      @(cycle_done);
    end
    wait_cycles(30);
    header_percent[q] = 100;

    // Latency of N and M, and the held snoops after the read
    snoop[0] = snoop_at(n, a, held_line);
    snoop[1] = snoop_at(n, c, held_line);
    snoop[2] = snoop_at(n, d, line_n);
    snoop[3] = snoop_at(n, b, line_m);
    foreach (snoop[i]) begin
      if (!framed(snoop[i])) begin
        fail($sformatf("%s: snoop %0d not sent within 30 cycles", where, i));
        return;
      end
    end
    if (model.snoops[snoop[0]].capture_cycle != sampled || model.snoops[snoop[3]].capture_cycle != sampled + (together ? 0 : 1))
      fail($sformatf("bench: %s: snoops sampled at %0d and %0d, planned %0d", where, model.snoops[snoop[0]].capture_cycle,
                     model.snoops[snoop[3]].capture_cycle, sampled));
    if (model.requests[id].issue_cycle <= sampled)
      fail($sformatf("bench: %s: the read of L issued at %0d, before the snoops were checked", where,
                     model.requests[id].issue_cycle));
    for (int i = 2; i < 4; i++) begin
      int lat;
      lat = model.snoops[snoop[i]].latency;
      if (lat > worst) worst = lat;
      if (lat > model.max_snoop_latency) model.max_snoop_latency = lat;
      if (lat > 7)
        fail($sformatf("%s: snoop for %s left %0d cycles after the edge that sampled it, above 7 (L's at %0d and %0d, read of L issued at %0d)",
                       where, i == 2 ? "N" : "M", lat, model.snoops[snoop[0]].frame_cycle - sampled,
                       model.snoops[snoop[1]].frame_cycle - sampled, model.requests[id].issue_cycle - sampled));
    end
    note($sformatf("%s: N %0d, M %0d, L %0d and %0d, read of L %0d cycles", where, model.snoops[snoop[2]].latency,
                     model.snoops[snoop[3]].latency, model.snoops[snoop[0]].latency, model.snoops[snoop[1]].latency,
                     model.requests[id].issue_cycle - sampled));
  endtask

  // Both variants with every port in each role and the credit returned from 0 to 3 cycles after the edge
  task automatic latency_beside_held_rounds();
    int worst;
    bit record;
    note("latency: unconflicted snoops beside snoops held by a read");
    record = model.record_latency;
    model.record_latency = 0;
    worst = 0;
    for (int round = 0; round < 256; round++) begin
      int a;
      int delay;
      a = round % ROOT_PORTS;
      delay = 1 + (round / 4) % 4;
      latency_beside_held(a, (a + delay) % ROOT_PORTS, (round / 16) % ROOT_PORTS, (round / 64) % 2, round >= 128, delay,
                          worst);
    end
    wait_drained("snoops beside held ones", 1000);
    model.record_latency = record;
    note($sformatf("latency: beside held snoops, unconflicted ones up to %0d cycles", worst));
  endtask
