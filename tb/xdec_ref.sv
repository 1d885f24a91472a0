// Reference model and scoreboard
`timescale 1ns/1ps

package xdec_ref_pkg;

  localparam int PORTS = 4;
  localparam int TRACKER_ENTRIES = 16;
  localparam int DISPATCH_ENTRIES = 32;
  localparam int QUEUE_ENTRIES = 128;
  localparam int DATA_SLOTS = 64;
  localparam int SNOOP_QUEUE_ENTRIES = 4;
  localparam int MAX_WINDOWS = 12;

  // A request is pending at the latest this many cycles after its completing word is at the pins
  // (dispatch entry two edges before the issue).
  localparam int PENDING_BY = 9;

  // A response cannot be received earlier than this many cycles after its word is at the pins
  // (capture, pointer synchronization and alignment take at least five).
  localparam int RECEIVED_AFTER = 4;

  // A word whose halves were both at the pins this many cycles before a receive link reset is
  // delivered.
  localparam int DELIVERED_BEFORE = 8;

  // A request is at its port queue's head at the latest this many cycles after its completing word is
  // at the pins, once the requests ahead of it have issued and dispatch is not held. It can be there at
  // the earliest after the second.
  localparam int HEAD_BY = 12;
  localparam int HEAD_EARLIEST = 5;

  localparam int STALL_LIMIT = 65535;
  localparam int STALL_HISTORY = 2048;

  localparam logic [2:0] OPCODE_NONE = 3'd0;
  localparam logic [2:0] OPCODE_READ = 3'd1;
  localparam logic [2:0] OPCODE_WRITE = 3'd2;
  localparam logic [2:0] OPCODE_RESPONSE = 3'b100;

  function automatic logic [11:0] line_hash(logic [41:0] a);
    return a[11:0] ^ a[23:12] ^ a[35:24] ^ {6'b0, a[41:36]};
  endfunction

  // Seeded generator, the same in every simulator
  class prng;
    bit [63:0] state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 64'h1;
      void'(next());
    endfunction

    function bit [31:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function int below(int n);
      if (n <= 1) return 0;
      return int'(next() % n);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [255:0] wide();
      logic [255:0] w;
      for (int i = 0; i < 8; i++) w[i*32 +: 32] = next();
      return w;
    endfunction

    function logic [41:0] line();
      return {next(), next()};
    endfunction
  endclass

  typedef struct packed {
    logic        enable;
    logic [27:0] base;
    logic [27:0] limit;
    logic [41:0] mask0;
    logic [41:0] mask1;
    logic [3:0]  target;
  } region_t;

  typedef struct {
    logic [63:0]  hdr;
    logic [255:0] data;
    real          time0;      // rx_fwd_clk0 rising edge that samples the header, 0 until sent
    real          time1;      // rx_fwd_clk1 rising edge of the other half
    bit           sent0;
    bit           sent1;
    bit           optional;   // may be lost to a receive link reset
    bit           lost;       // never delivered
    int           request;    // read received with this word
    int           completed;  // write completed by this word's data
    int           response;   // snoop answered by this word
  } word_t;

  typedef struct {
    int           word;       // receipt order: the word that completes the request
    int           header_word;
    logic [41:0]  addr;
    logic [2:0]   opcode;
    logic [11:0]  tag;
    bit           write;
    logic [255:0] low;
    logic [255:0] high;
    int           port;       // -1 for a miss
    bit           optional;
    bit           lost;
    bit           listed;     // in the bucket of its hash
    int           issue_cycle;
    int           line_cycle;
  } request_t;

  typedef struct {
    int           port;
    logic [41:0]  addr;
    logic [2:0]   opcode;
    logic [11:0]  tag;
    logic [1:0]   result;
    int           capture_cycle;
    int           frame_cycle;
    int           entry;
    int           response_word;    // latest response the host sent, -1 when none is owed
    int           issue_cycle;      // response issue at the root port
    bit           resend_allowed;
    bit           resend_required;
    bit           ignored;          // framed while the host was in reset
    int           resends;
    int           latency;
  } snoop_t;

  class xdec_ref;
    int windows;
    prng rand_gen;

    // Registers
    region_t window[MAX_WINDOWS];
    region_t range[8];
    bit enable;
    bit miss_first;
    int err_miss;
    int err_protocol;
    int err_stale;
    logic [41:0] miss_addr;
    logic [11:0] miss_tag;
    bit decode_changed;

    // STALL_SNOOP, as bounds on the stall cycles counted before the current cycle
    int stall_low;
    int stall_high;
    int stall_clear_end;       // first cycle that a clearing write surely leaves counted
    bit [1:0] stall_history[$];
    int stall_history_cycle;   // cycle of the first history entry
    int stall_sure_cycles;
    int stall_maybe_cycles;
    bit stall_reasons_checked;
    int access_first;          // core cycles that bound the current control access
    int access_last;
    int last_response_issue[PORTS];
    int stale_requests[$];     // requests queued at the latest decode change
    int sure_head[PORTS];      // request that surely sat at the head in a counted cycle, -1 when none
    int kept_request;          // request that a long hold keeps out of drained(), -1 when none
    int kept_snoop;            // snoop whose entry that hold keeps outstanding, -1 when none

    // Receive parse
    word_t words[$];
    request_t requests[$];
    snoop_t snoops[$];
    int held_write;            // write header waiting for its high half, -1 when none

    // Expected order
    int port_queue[PORTS][$];
    int line_queue[PORTS][$];
    int snoop_queue[PORTS][$];
    int bucket[4096][$];       // requests to each hash not yet issued
    int entry_owner[TRACKER_ENTRIES];

    // Port credit state
    int header_count[PORTS];
    int line_count[PORTS];
    int high_beat_due[PORTS];  // request whose high beat comes next, -1 when none
    int last_low_cycle[PORTS];
    int header_seen[PORTS];
    int lines_seen[PORTS];
    int requests_seen[PORTS];
    int responses_seen[PORTS];
    bit strict_headers[PORTS];
    bit strict_lines[PORTS];

    // Snoop credits seen by each root port
    int snoop_credit_history[PORTS][$];
    int snoop_credits_total[PORTS];
    int snoops_sent_total[PORTS];
    int snoops_framed_total[PORTS];

    // Receive link reset and host state
    bit link_reset_active;
    bit link_reset_seen;
    int link_reset_cycle;
    int core_reset_cycle;
    int resends_seen;

    // Results
    int errors;
    int max_errors_shown;
    int cycle;
    int max_read_latency;
    int max_write_latency;
    int min_read_latency;
    int min_write_latency;
    int max_snoop_latency;
    bit record_latency;
    bit trace;
    int latency_limit;
    int latency_limit_mask;
    real period;

    function new(int windows_count, longint unsigned seed, real period_ns);
      windows = windows_count;
      rand_gen = new(seed);
      period = period_ns;
      max_errors_shown = 20;
      errors = 0;
      reset_all();
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= max_errors_shown) $display("BENCH FAIL cycle %0d: %s", cycle, text);
    endfunction

    // Core reset clears every expectation, the host and the root ports
    function void reset_all();
      foreach (window[w]) window[w] = '0;
      foreach (range[r]) range[r] = '0;
      enable = 0;
      miss_first = 0;
      err_miss = 0;
      err_protocol = 0;
      err_stale = 0;
      miss_addr = '0;
      miss_tag = '0;
      decode_changed = 0;
      stall_low = 0;
      stall_high = 0;
      stall_clear_end = 0;
      stall_sure_cycles = 0;
      stall_maybe_cycles = 0;
      stall_history.delete();
      stall_history_cycle = 0;
      stale_requests.delete();
      words.delete();
      requests.delete();
      snoops.delete();
      held_write = -1;
      for (int p = 0; p < PORTS; p++) begin
        port_queue[p].delete();
        line_queue[p].delete();
        snoop_queue[p].delete();
        header_count[p] = 0;
        line_count[p] = 0;
        high_beat_due[p] = -1;
        last_low_cycle[p] = -10;
        snoop_credit_history[p].delete();
        snoop_credits_total[p] = 0;
        snoops_sent_total[p] = 0;
        snoops_framed_total[p] = 0;
        header_seen[p] = 0;
        lines_seen[p] = 0;
        requests_seen[p] = 0;
        responses_seen[p] = 0;
        last_response_issue[p] = -10;
        sure_head[p] = -1;
      end
      kept_request = -1;
      kept_snoop = -1;
      for (int h = 0; h < 4096; h++) bucket[h].delete();
      foreach (entry_owner[e]) entry_owner[e] = -1;
      link_reset_active = 0;
    endfunction

    // Decode
    function automatic int decode(logic [41:0] a);
      int bridge;
      logic [1:0] index;
      bridge = -1;
      for (int w = 0; w < windows; w++) begin
        if (bridge < 0 && window[w].enable && a[41:14] >= window[w].base && a[41:14] <= window[w].limit) begin
          index = {^(a & window[w].mask1), ^(a & window[w].mask0)};
          bridge = window[w].target[index];
        end
      end
      if (bridge < 0) return -1;
      for (int r = 0; r < 4; r++) begin
        region_t g;
        g = range[bridge*4 + r];
        if (g.enable && a[41:14] >= g.base && a[41:14] <= g.limit) begin
          index = {^(a & g.mask1), ^(a & g.mask0)};
          return 2*bridge + int'(g.target[index]);
        end
      end
      return -1;
    endfunction

    // Register file
    function automatic logic [31:0] region_read(region_t g, int field);
      case (field)
        0: return {4'b0, g.base};
        1: return {4'b0, g.limit};
        2: return g.mask0[31:0];
        3: return {22'b0, g.mask0[41:32]};
        4: return g.mask1[31:0];
        5: return {22'b0, g.mask1[41:32]};
        6: return {24'b0, g.target, 3'b0, g.enable};
        default: return 32'b0;
      endcase
    endfunction

    function automatic region_t region_write(region_t g, int field, logic [31:0] d);
      case (field)
        0: g.base = d[27:0];
        1: g.limit = d[27:0];
        2: g.mask0[31:0] = d;
        3: g.mask0[41:32] = d[9:0];
        4: g.mask1[31:0] = d;
        5: g.mask1[41:32] = d[9:0];
        6: begin
          g.enable = d[0];
          g.target = d[7:4];
        end
        default: ;
      endcase
      return g;
    endfunction

    // ID: "XD", the windows built, base revision 1 and metal revision 1 (release 2.1)
    function automatic logic [31:0] id_value();
      return 32'h5844_0000 + 32'(windows * 256) + 32'h20;
    endfunction

    // Expected read value, STATUS aside
    function automatic logic [31:0] reg_read(logic [11:0] a);
      int offset;
      if (a == 12'h000) return id_value();
      if (a == 12'h001) return {30'b0, miss_first, enable};
      if (a == 12'h004) return 32'(err_miss > 65535 ? 65535 : err_miss);
      if (a == 12'h005) return miss_addr[31:0];
      if (a == 12'h006) return {4'b0, miss_tag, 6'b0, miss_addr[41:32]};
      if (a == 12'h007) return 32'(err_protocol > 65535 ? 65535 : err_protocol);
      if (a == 12'h008) return 32'(err_stale > 65535 ? 65535 : err_stale);
      if (a == 12'h009) return 32'(stall_low);
      if (a >= 12'h100 && a < 12'h100 + 12'(8 * windows)) begin
        offset = int'(a) - 'h100;
        return region_read(window[offset / 8], offset % 8);
      end
      if (a >= 12'h200 && a < 12'h240) begin
        offset = int'(a) - 'h200;
        return region_read(range[offset / 8], offset % 8);
      end
      return 32'b0;
    endfunction

    function automatic bit reg_is_decode(logic [11:0] a);
      return a >= 12'h100 && a <= 12'h2FF;
    endfunction

    function void reg_write(logic [11:0] a, logic [31:0] d);
      int offset;
      if (a == 12'h001) begin
        enable = d[0];
        miss_first = d[1];
      end
      if (a == 12'h004) err_miss = 0;
      if (a == 12'h007) err_protocol = 0;
      if (a == 12'h008) err_stale = 0;
      if (a == 12'h009) stall_clear(access_first, access_last);
      if (a >= 12'h100 && a < 12'h100 + 12'(8 * windows)) begin
        offset = int'(a) - 'h100;
        window[offset / 8] = region_write(window[offset / 8], offset % 8, d);
      end
      if (a >= 12'h200 && a < 12'h240) begin
        offset = int'(a) - 'h200;
        range[offset / 8] = region_write(range[offset / 8], offset % 8, d);
      end
      if (reg_is_decode(a)) begin
        decode_changed = 1;
        stale_requests.delete();
        for (int p = 0; p < PORTS; p++) foreach (port_queue[p][i]) stale_requests.push_back(port_queue[p][i]);
      end
    endfunction

    // cfg_req of a clearing write rises in cycle first and cfg_ack in cycle last. The stall cycles before
    // first are cleared, those from last on are counted, and those in between may count or not.
    function void stall_clear(int first, int last);
      stall_low = 0;
      stall_high = 0;
      foreach (stall_history[i]) if (stall_history[i][1] && stall_history_cycle + i >= first) stall_high++;
      stall_clear_end = last;
    endfunction

    // A read counts every stall cycle before the cycle in which cfg_req rises and none from the one in
    // which cfg_ack rises, so it lies between the low bound at the request and the high bound at the
    // acknowledge.
    function void check_stall_read(logic [31:0] data, int floor, int ceiling, string where);
      if (data[31:16] !== 16'b0)
        fail($sformatf("%s: STALL_SNOOP reads %h, bits 31:16 are not 0", where, data));
      else if (int'(data[15:0]) < floor || int'(data[15:0]) > ceiling)
        fail($sformatf("%s: STALL_SNOOP reads %0d, expected %0d to %0d", where, data[15:0], floor, ceiling));
    endfunction

    // Receive words, parsed in order as the host builds them
    function automatic int add_word(logic [63:0] hdr, logic [255:0] data);
      word_t w;
      int index;
      logic [2:0] opcode;
      w.hdr = hdr;
      w.data = data;
      w.time0 = 0;
      w.time1 = 0;
      w.sent0 = 0;
      w.sent1 = 0;
      w.optional = 0;
      w.lost = 0;
      w.request = -1;
      w.completed = -1;
      w.response = -1;
      words.push_back(w);
      index = words.size() - 1;
      opcode = hdr[44:42];

      // Complete a held write with this word's data
      if (held_write >= 0) begin
        requests[held_write].high = data;
        requests[held_write].word = index;
        words[index].completed = held_write;
        complete_request(held_write);
        held_write = -1;
        if (opcode == OPCODE_WRITE) begin
          err_protocol++;
          opcode = OPCODE_NONE;
        end
      end

      // Request slot
      if (opcode == OPCODE_READ || opcode == OPCODE_WRITE) begin
        request_t r;
        r.word = index;
        r.header_word = index;
        r.addr = hdr[41:0];
        r.opcode = opcode;
        r.tag = hdr[56:45];
        r.write = opcode == OPCODE_WRITE;
        r.low = data;
        r.high = '0;
        r.port = decode(hdr[41:0]);
        r.optional = 0;
        r.lost = 0;
        r.listed = 0;
        r.issue_cycle = -1;
        r.line_cycle = -1;
        requests.push_back(r);
        if (r.write) begin
          held_write = requests.size() - 1;
        end else begin
          words[index].request = requests.size() - 1;
          complete_request(requests.size() - 1);
        end
      end else if (opcode != OPCODE_NONE) begin
        err_protocol++;
      end

      // Response field
      if (hdr[57]) words[index].response = take_response(index, int'(hdr[61:58]), hdr[63:62]);
      if (trace && hdr[57]) $display("[%0d] trace: word %0d answers entry %0d result %0d (snoop %0d)", cycle, index,
                                     hdr[61:58], hdr[63:62], words[index].response);
      return index;
    endfunction

    function void complete_request(int id);
      if (requests[id].port < 0) begin
        // With MISS_FIRST only the first miss counted since the count was 0 is captured. The count
        // saturates and never wraps, so a count above 0 means a miss since the last clear.
        if (!miss_first || err_miss == 0) begin
          miss_addr = requests[id].addr;
          miss_tag = requests[id].tag;
        end
        err_miss++;
        return;
      end
      port_queue[requests[id].port].push_back(id);
      bucket[line_hash(requests[id].addr)].push_back(id);
      requests[id].listed = 1;
    endfunction

    function automatic int take_response(int word, int entry, logic [1:0] result);
      int s;
      s = entry_owner[entry];
      if (s < 0 || snoops[s].issue_cycle >= 0 || snoops[s].response_word >= 0) begin
        err_stale++;
        return -1;
      end
      snoops[s].response_word = word;
      if (snoops[s].result != result) fail($sformatf("bench: response result for entry %0d differs from the snoop's", entry));
      return s;
    endfunction

    // Pin times from the cluster drivers
    function void half_sent(int cluster, int word, real t);
      if (cluster == 0) begin
        words[word].time0 = t;
        words[word].sent0 = 1;
      end else begin
        words[word].time1 = t;
        words[word].sent1 = 1;
      end
    endfunction

    function automatic int edge_index(real t);
      return int'($floor(t / period + 0.5));
    endfunction

    // Cycle by which both halves of a word were at the pins, or a large value
    function automatic int word_pin_cycle(int word);
      real t;
      if (word < 0 || !words[word].sent0 || !words[word].sent1) return 32'h3FFF_FFFF;
      t = words[word].time0 > words[word].time1 ? words[word].time0 : words[word].time1;
      return edge_index(t) + 1;
    endfunction

    function automatic int request_latency(int id, int issue);
      int w;
      w = requests[id].header_word;
      return issue - edge_index(words[w].time0);
    endfunction

    // From the later of the two halves, for runs whose clusters drift apart
    function automatic int request_latency_later(int id, int issue);
      int w;
      real t;
      w = requests[id].header_word;
      t = words[w].time0 > words[w].time1 ? words[w].time0 : words[w].time1;
      return issue - edge_index(t);
    endfunction

    // Receive link reset: words not yet at the pins are dropped by the host, recent ones may be lost
    function void link_reset(int now);
      if (trace) $display("[%0d] trace: link reset", now);
      link_reset_active = 1;
      link_reset_seen = 1;
      link_reset_cycle = now;
      for (int w = words.size() - 1; w >= 0; w--) begin
        if (!words[w].sent0 || !words[w].sent1) begin
          words[w].lost = 1;
          mark_word(w, 1);
        end else if (word_pin_cycle(w) + DELIVERED_BEFORE > now) begin
          words[w].optional = 1;
          mark_word(w, 0);
        end else begin
          break;
        end
      end

      // A write that has not seen its high half is dropped
      if (held_write >= 0) begin
        requests[held_write].lost = 1;
        held_write = -1;
      end

      // Outstanding entries whose response may not have come are sent again
      for (int e = 0; e < TRACKER_ENTRIES; e++) begin
        int s;
        s = entry_owner[e];
        if (s >= 0 && snoops[s].issue_cycle < 0) begin
          int rw;
          rw = snoops[s].response_word;
          if (rw < 0 || words[rw].lost) begin
            snoops[s].resend_required = 1;
            snoops[s].resend_allowed = 1;
            snoops[s].response_word = -1;
          end else if (words[rw].optional) begin
            snoops[s].resend_allowed = 1;
          end
        end
      end
    endfunction

    function void mark_word(int w, bit lost);
      int ids[2];
      ids[0] = words[w].request;
      ids[1] = words[w].completed;
      foreach (ids[i]) begin
        if (ids[i] >= 0) begin
          if (lost) drop_request(ids[i]);
          else requests[ids[i]].optional = 1;
        end
      end
      if (lost && words[w].response >= 0) begin
        int s;
        s = words[w].response;
        if (snoops[s].response_word == w) snoops[s].response_word = -1;
      end
    endfunction

    // A frame in the first three cycles of a receive link reset was decided before it
    function automatic bit framed_before_link_reset(int c);
      return link_reset_seen && c >= link_reset_cycle && c < link_reset_cycle + 4;
    endfunction

    function void link_reset_end();
      link_reset_active = 0;
    endfunction

    function void drop_request(int id);
      int p;
      requests[id].lost = 1;
      unlist(id);
      p = requests[id].port;
      if (p < 0) return;
      for (int i = 0; i < port_queue[p].size(); i++) begin
        if (port_queue[p][i] == id) begin
          port_queue[p].delete(i);
          break;
        end
      end
    endfunction

    function void unlist(int id);
      int h;
      if (!requests[id].listed) return;
      h = line_hash(requests[id].addr);
      for (int i = 0; i < bucket[h].size(); i++) begin
        if (bucket[h][i] == id) begin
          bucket[h].delete(i);
          break;
        end
      end
      requests[id].listed = 0;
    endfunction

    // Snoops from the root ports
    function automatic int snoop_sent(int port, int capture, logic [63:0] snp, logic [1:0] result);
      snoop_t s;
      s.port = port;
      s.addr = snp[41:0];
      s.opcode = snp[44:42];
      s.tag = snp[56:45];
      s.result = result;
      s.capture_cycle = capture;
      s.frame_cycle = -1;
      s.entry = -1;
      s.response_word = -1;
      s.issue_cycle = -1;
      s.resend_allowed = 0;
      s.resend_required = 0;
      s.ignored = 0;
      s.resends = 0;
      s.latency = -1;
      snoops.push_back(s);
      snoop_queue[port].push_back(snoops.size() - 1);
      snoops_sent_total[port]++;
      return snoops.size() - 1;
    endfunction

    function automatic int outstanding_entries();
      int n;
      n = 0;
      foreach (entry_owner[e]) if (entry_owner[e] >= 0 && snoops[entry_owner[e]].issue_cycle < 0) n++;
      return n;
    endfunction

    // One cycle of outputs, after edge c
    function void observe(int c, logic [PORTS-1:0] hdr_valid, logic [63:0] hdr[PORTS],
                          logic [PORTS-1:0] data_valid, logic [255:0] data[PORTS],
                          logic [PORTS-1:0] header_credit, logic [PORTS-1:0] line_credit,
                          bit frame_valid, logic [79:0] frame, bit host_listening);
      int issued[$];
      cycle = c;
      stall_update(c, hdr_valid);

      // Responses first, so that requests issued in this cycle still count as waiting
      for (int p = 0; p < PORTS; p++) begin
        if (hdr_valid[p] && hdr[p][44:42] == OPCODE_RESPONSE) observe_response(p, c, hdr[p]);
      end
      for (int p = 0; p < PORTS; p++) begin
        if (hdr_valid[p] && hdr[p][44:42] != OPCODE_RESPONSE) begin
          int id;
          id = observe_request(p, c, hdr[p]);
          if (id >= 0) issued.push_back(id);
        end
      end
      if (frame_valid) observe_frame(c, frame, host_listening);
      foreach (issued[i]) unlist(issued[i]);

      // Data beats
      for (int p = 0; p < PORTS; p++) observe_data(p, c, data_valid[p], data[p]);

      // Credit-to-issue assertions
      for (int p = 0; p < PORTS; p++) begin
        if (strict_headers[p] && !hdr_valid[p]) check_header_released(p, c);
        if (strict_lines[p] && !data_valid[p]) check_line_released(p, c);
      end

      // Credit counts after edge c
      for (int p = 0; p < PORTS; p++) begin
        header_count[p] += int'(header_credit[p]) - int'(hdr_valid[p]);
        if (header_count[p] > 255) fail($sformatf("bench: root port %0d left more than 255 header credits", p));
        line_count[p] += int'(line_credit[p]);
      end
    endfunction

    // The STALL_SNOOP flags of cycle c - 1 are known once edge c shows whether the head issued. A head
    // request that surely sits there with two header credits and no response ahead, and still does not
    // issue, can only be held by rule 3, so that cycle surely counts. A cycle may count when a request
    // may be at the head and an outstanding entry shares its hash.
    function void stall_update(int c, logic [PORTS-1:0] hdr_valid);
      bit sure;
      bit maybe;

      // Drop stale requests that have issued or were lost
      for (int i = stale_requests.size() - 1; i >= 0; i--) begin
        int id;
        id = stale_requests[i];
        if (requests[id].issue_cycle >= 0 || requests[id].lost) stale_requests.delete(i);
      end

      sure = 0;
      maybe = 0;
      for (int p = 0; p < PORTS; p++) begin
        bit port_sure;
        bit port_maybe;
        port_stall(p, c - 1, hdr_valid[p], port_sure, port_maybe);
        sure = sure | port_sure;
        maybe = maybe | port_maybe;
      end
      if (sure && c - 1 >= stall_clear_end && stall_low < STALL_LIMIT) stall_low++;
      if (maybe && stall_high < STALL_LIMIT) stall_high++;
      stall_sure_cycles += int'(sure);
      stall_maybe_cycles += int'(maybe);

      // Keep the flags for clearing writes
      if (stall_history.size() == 0) stall_history_cycle = c - 1;
      stall_history.push_back({maybe, sure});
      if (stall_history.size() > STALL_HISTORY) begin
        void'(stall_history.pop_front());
        stall_history_cycle++;
      end
    endfunction

    function void port_stall(int p, int k, bit issued, output bit sure, output bit maybe);
      bit blocked;
      bit response_waits;
      int id;
      sure = 0;
      maybe = 0;

      // A head that issued, a response that took the cycle, or fewer than two credits
      if (issued || header_count[p] < 2 || port_queue[p].size() == 0) return;

      // Dispatch may hold requests behind a full port queue or a decode change
      blocked = stale_requests.size() != 0;
      for (int q = 0; q < PORTS; q++) if (port_queue[q].size() >= QUEUE_ENTRIES) blocked = 1;

      // A response may wait ahead, except in the cycle after a response issued
      response_waits = 0;
      foreach (entry_owner[e]) begin
        int s;
        s = entry_owner[e];
        if (s >= 0 && snoops[s].port == p && snoops[s].issue_cycle < 0 && snoops[s].response_word >= 0 &&
            word_pin_cycle(snoops[s].response_word) + RECEIVED_AFTER <= k)
          response_waits = 1;
      end
      if (last_response_issue[p] == k) response_waits = 0;

      // Requests that a receive link reset may have lost leave the head open
      foreach (port_queue[p][i]) begin
        id = port_queue[p][i];
        if (word_pin_cycle(requests[id].word) + HEAD_EARLIEST <= k && rule3_reason(id, k)) maybe = 1;
        if (!requests[id].optional) break;
      end
      // A request once surely at the head stays there until it issues, whatever dispatch does since
      id = port_queue[p][0];
      if (id == sure_head[p]) blocked = 0;
      if (requests[id].optional || blocked || response_waits || word_pin_cycle(requests[id].word) + HEAD_BY > k) return;
      sure = 1;
      sure_head[p] = id;
      if (stall_reasons_checked && !maybe)
        fail($sformatf("port %0d: request %h held at the head in cycle %0d with %0d header credits, no response ahead and no outstanding entry for its hash",
                       p, requests[id].addr, k, header_count[p]));
      maybe = 1;
    endfunction

    // An entry that may hold requests in cycle k shares the request's hash. The hold ends one cycle after
    // the entry's response has issued.
    function automatic bit rule3_reason(int id, int k);
      logic [11:0] h;
      h = line_hash(requests[id].addr);
      foreach (entry_owner[e]) begin
        int s;
        s = entry_owner[e];
        if (s >= 0 && snoops[s].frame_cycle >= 0 && snoops[s].frame_cycle <= k &&
            (snoops[s].issue_cycle < 0 || snoops[s].issue_cycle + 1 >= k) && line_hash(snoops[s].addr) == h)
          return 1;
      end
      return 0;
    endfunction

    function automatic bit request_matches(int id, logic [63:0] h);
      request_t r;
      r = requests[id];
      return h == {7'b0, r.tag, r.opcode, r.addr};
    endfunction

    function automatic int observe_request(int p, int c, logic [63:0] h);
      int id;
      int pick;
      header_seen[p]++;
      requests_seen[p]++;

      // Skip requests that a receive link reset may have lost
      pick = -1;
      for (int i = 0; i < port_queue[p].size(); i++) begin
        id = port_queue[p][i];
        if (request_matches(id, h)) begin
          pick = i;
          break;
        end
        if (!requests[id].optional) break;
      end
      if (pick < 0) begin
        if (port_queue[p].size() == 0)
          fail($sformatf("port %0d: unexpected header %h", p, h));
        else
          fail($sformatf("port %0d: header %h, expected request %h (tag %h)", p, h,
                         {7'b0, requests[port_queue[p][0]].tag, requests[port_queue[p][0]].opcode,
                          requests[port_queue[p][0]].addr}, requests[port_queue[p][0]].tag));
        return -1;
      end
      for (int i = 0; i < pick; i++) begin
        requests[port_queue[p][0]].lost = 1;
        unlist(port_queue[p][0]);
        void'(port_queue[p].pop_front());
      end
      id = port_queue[p].pop_front();
      requests[id].issue_cycle = c;

      // Header credit with the reserve
      if (header_count[p] < 2)
        fail($sformatf("port %0d: request issued with %0d header credits (needs 2)", p, header_count[p]));

      check_rule3(id, p, c);
      check_rule4(id, p, c);
      if (requests[id].write) line_queue[p].push_back(id);

      if (latency_limit > 0 && latency_limit_mask[p] && request_latency_later(id, c) > latency_limit)
        fail($sformatf("port %0d: request %h took %0d cycles, above %0d", p, requests[id].addr,
                       request_latency_later(id, c), latency_limit));
      if (record_latency) begin
        int lat;
        lat = request_latency(id, c);
        if (requests[id].write) begin
          if (lat > max_write_latency) max_write_latency = lat;
          if (lat < min_write_latency) min_write_latency = lat;
        end else begin
          if (lat > max_read_latency) max_read_latency = lat;
          if (lat < min_read_latency) min_read_latency = lat;
        end
      end
      return id;
    endfunction

    // Rule 3: no issue while an entry for the same line is outstanding without a later response
    function void check_rule3(int id, int p, int c);
      for (int e = 0; e < TRACKER_ENTRIES; e++) begin
        int s;
        s = entry_owner[e];
        if (s >= 0 && snoops[s].frame_cycle >= 0 && c >= snoops[s].frame_cycle + 1 &&
            (snoops[s].issue_cycle < 0 || snoops[s].issue_cycle >= c) && snoops[s].addr == requests[id].addr) begin
          int rw;
          rw = snoops[s].response_word;
          if (rw < 0)
            fail($sformatf("port %0d: request %h issued while entry %0d (line %h) waits for its response",
                           p, requests[id].addr, e, snoops[s].addr));
          else if (requests[id].word > rw)
            fail($sformatf("port %0d: request %h received after the response of entry %0d issued before it",
                           p, requests[id].addr, e));
          else if (word_pin_cycle(rw) + RECEIVED_AFTER > c)
            fail($sformatf("port %0d: request %h issued before the response of entry %0d can have been received",
                           p, requests[id].addr, e));
        end
      end
    endfunction

    // Rule 4: the same line in two port queues issues in receipt order
    function void check_rule4(int id, int p, int c);
      logic [11:0] h;
      h = line_hash(requests[id].addr);
      for (int i = 0; i < bucket[h].size(); i++) begin
        int o;
        o = bucket[h][i];
        if (o != id && requests[o].port != p && requests[o].addr == requests[id].addr &&
            requests[o].word < requests[id].word && requests[o].issue_cycle < 0 && !requests[o].optional)
          fail($sformatf("port %0d: request %h issued ahead of an older request to the same line for port %0d",
                         p, requests[id].addr, requests[o].port));
      end
    endfunction

    function void observe_response(int p, int c, logic [63:0] h);
      int pick;
      header_seen[p]++;
      responses_seen[p]++;
      pick = -1;
      foreach (entry_owner[e]) begin
        int s;
        s = entry_owner[e];
        if (pick < 0 && s >= 0 && snoops[s].port == p && snoops[s].issue_cycle < 0 &&
            snoops[s].addr == h[41:0] && snoops[s].tag == h[56:45])
          pick = s;
      end
      if (pick < 0) begin
        fail($sformatf("port %0d: unexpected snoop response %h", p, h));
        return;
      end
      if (h != {5'b0, snoops[pick].result, snoops[pick].tag, OPCODE_RESPONSE, snoops[pick].addr})
        fail($sformatf("port %0d: snoop response %h, expected result %0d", p, h, snoops[pick].result));
      if (snoops[pick].response_word < 0)
        fail($sformatf("port %0d: snoop response for line %h issued before the host answered", p, h[41:0]));
      else if (word_pin_cycle(snoops[pick].response_word) + RECEIVED_AFTER > c)
        fail($sformatf("port %0d: snoop response for line %h issued too early", p, h[41:0]));
      if (header_count[p] < 1)
        fail($sformatf("port %0d: snoop response issued with no header credit", p));
      snoops[pick].issue_cycle = c;
      last_response_issue[p] = c;
      if (trace) $display("[%0d] trace: port %0d response entry %0d line %h", c, p, snoops[pick].entry, h[41:0]);

      // Rule 3a: every older request to the line has issued
      begin
        logic [11:0] hs;
        hs = line_hash(snoops[pick].addr);
        for (int i = 0; i < bucket[hs].size(); i++) begin
          int o;
          o = bucket[hs][i];
          // A read in the response's own word may go either side of it
          if ((requests[o].word < snoops[pick].response_word ||
               (requests[o].word == snoops[pick].response_word && requests[o].write)) && !requests[o].optional &&
              (requests[o].issue_cycle < 0 || requests[o].issue_cycle >= c))
            fail($sformatf("port %0d: response for line %h (entry %0d, snoop sent at %0d, answer in word %0d) issued ahead of older request %h (port %0d, tag %h, word %0d, write %0d)",
                           p, snoops[pick].addr, snoops[pick].entry, snoops[pick].frame_cycle,
                           snoops[pick].response_word, requests[o].addr, requests[o].port, requests[o].tag,
                           requests[o].word, requests[o].write));
        end
      end
    endfunction

    function void observe_data(int p, int c, bit valid, logic [255:0] d);
      if (high_beat_due[p] >= 0) begin
        int id;
        id = high_beat_due[p];
        high_beat_due[p] = -1;
        if (!valid) begin
          fail($sformatf("port %0d: high beat missing after the low beat", p));
          return;
        end
        if (d !== requests[id].high)
          fail($sformatf("port %0d: high beat of line %h differs", p, requests[id].addr));
        return;
      end
      if (!valid) return;
      lines_seen[p]++;
      if (line_queue[p].size() == 0) begin
        fail($sformatf("port %0d: data beat with no write header issued", p));
        return;
      end
      begin
        int id;
        id = line_queue[p].pop_front();
        if (requests[id].issue_cycle >= c)
          fail($sformatf("port %0d: line %h sent no later than its header", p, requests[id].addr));
        if (line_count[p] < 1)
          fail($sformatf("port %0d: line sent with no line credit", p));
        if (d !== requests[id].low)
          fail($sformatf("port %0d: low beat of line %h differs", p, requests[id].addr));
        line_count[p]--;
        requests[id].line_cycle = c;
        high_beat_due[p] = id;
        last_low_cycle[p] = c;
      end
    endfunction

    // A request ready at the head with two credits must issue at this edge
    function void check_header_released(int p, int c);
      int id;
      if (header_count[p] < 2 || port_queue[p].size() == 0) return;
      id = port_queue[p][0];
      if (requests[id].optional) return;
      if (word_pin_cycle(requests[id].word) + 12 > c - 1) return;
      if (held_by_tracker(id, c)) return;
      fail($sformatf("port %0d: %0d header credits and a waiting request, but no issue", p, header_count[p]));
    endfunction

    function void check_line_released(int p, int c);
      int id;
      if (line_count[p] < 1 || line_queue[p].size() == 0) return;
      if (last_low_cycle[p] == c - 1) return;
      id = line_queue[p][0];
      if (requests[id].issue_cycle > c - 1) return;
      fail($sformatf("port %0d: a line credit and an issued write header, but no low beat", p));
    endfunction

    function automatic bit held_by_tracker(int id, int c);
      foreach (entry_owner[e]) begin
        int s;
        s = entry_owner[e];
        if (s >= 0 && (snoops[s].issue_cycle < 0 || snoops[s].issue_cycle >= c - 1) &&
            snoops[s].addr == requests[id].addr)
          return 1;
      end
      return 0;
    endfunction

    // Transmit frame
    function void observe_frame(int c, logic [79:0] frame, bit host_listening);
      int p;
      int e;
      int s;
      if (!frame[49]) return;
      p = int'(frame[44:43]);
      e = int'(frame[48:45]);
      if (trace) $display("[%0d] trace: frame entry %0d line %h opcode %0d owner %0d", c, e, frame[41:0], frame[44:42],
                          entry_owner[e]);
      if (link_reset_active && !framed_before_link_reset(c))
        fail("snoop sent during a receive link reset");

      // A resend of an entry that is still outstanding
      s = entry_owner[e];
      if (s >= 0 && snoops[s].issue_cycle < 0) begin
        if (!snoops[s].resend_allowed) begin
          fail($sformatf("snoop frame with entry %0d, which is outstanding", e));
          return;
        end
        if (frame[44:0] != {snoops[s].opcode, snoops[s].addr})
          fail($sformatf("resent entry %0d carries %h, expected %h", e, frame[44:0], {snoops[s].opcode, snoops[s].addr}));
        snoops[s].resend_allowed = 0;
        snoops[s].resend_required = 0;
        snoops[s].response_word = -1;
        snoops[s].ignored = !host_listening;
        if (!host_listening) begin
          snoops[s].resend_required = 1;
          snoops[s].resend_allowed = 1;
        end
        snoops[s].resends++;
        resends_seen++;
        return;
      end

      if (s >= 0 && snoops[s].issue_cycle >= 0 && frame[44:0] == {snoops[s].opcode, snoops[s].addr} &&
          (snoop_queue[p].size() == 0 || frame[44:0] != {snoops[snoop_queue[p][0]].opcode, snoops[snoop_queue[p][0]].addr})) begin
        fail($sformatf("entry %0d (line %h) sent again after its response issued at %0d", e, snoops[s].addr,
                       snoops[s].issue_cycle));
        return;
      end

      // A new snoop is the oldest unsent one of its port
      if (snoop_queue[p].size() == 0) begin
        fail($sformatf("snoop frame %h from port %0d, which has no snoop waiting", frame[48:0], p));
        return;
      end
      s = snoop_queue[p][0];
      if (frame[44:0] != {snoops[s].opcode, snoops[s].addr}) begin
        fail($sformatf("snoop frame %h, expected line %h opcode %0d from port %0d", frame[48:0],
                       snoops[s].addr, snoops[s].opcode, p));
        return;
      end
      void'(snoop_queue[p].pop_front());
      snoops_framed_total[p]++;
      if (s >= 0 && entry_owner[e] >= 0 && snoops[entry_owner[e]].issue_cycle >= c)
        fail($sformatf("entry %0d reused in the cycle its response issued", e));
      // Resends come before any new snoop sent after the reset, not before one already in flight
      if (!framed_before_link_reset(c)) begin
        foreach (entry_owner[x]) begin
          int o;
          o = entry_owner[x];
          if (o >= 0 && snoops[o].issue_cycle < 0 && snoops[o].resend_required)
            fail($sformatf("new snoop sent before entry %0d was sent again", x));
        end
      end
      entry_owner[e] = s;
      snoops[s].frame_cycle = c;
      snoops[s].entry = e;
      snoops[s].latency = c - snoops[s].capture_cycle;
      if (snoops[s].latency > max_snoop_latency && record_latency) max_snoop_latency = snoops[s].latency;
      if (!host_listening) begin
        snoops[s].ignored = 1;
        snoops[s].resend_required = 1;
        snoops[s].resend_allowed = 1;
      end

      // Rule 1: requests pending at the check have issued
      begin
        logic [11:0] h;
        h = line_hash(snoops[s].addr);
        for (int i = 0; i < bucket[h].size(); i++) begin
          int o;
          o = bucket[h][i];
          if (!requests[o].optional && word_pin_cycle(requests[o].word) + PENDING_BY <= snoops[s].capture_cycle + 1 &&
              (requests[o].issue_cycle < 0 || requests[o].issue_cycle >= c))
            fail($sformatf("snoop for line %h from port %0d sent before pending request %h (port %0d) issued",
                           snoops[s].addr, p, requests[o].addr, requests[o].port));
        end
      end
    endfunction

    // Snoop credits: never more than the free queue entries
    function void observe_snoop_credit(int p, int c, bit credit);
      int held;
      if (credit) snoop_credits_total[p]++;
      snoop_credit_history[p].push_back(snoop_credits_total[p]);
      if (snoop_credit_history[p].size() > 3) void'(snoop_credit_history[p].pop_front());

      // Allow the credit to come two cycles before the frame of the snoop that freed it
      held = snoop_credit_history[p][0] - snoops_framed_total[p];
      if (held > SNOOP_QUEUE_ENTRIES)
        fail($sformatf("port %0d: %0d snoop credits granted against %0d framed snoops",
                       p, snoop_credits_total[p], snoops_framed_total[p]));
    endfunction

    // Everything sent has arrived, but for a request and an entry that a long hold keeps
    function automatic bit drained();
      for (int p = 0; p < PORTS; p++) begin
        for (int i = 0; i < port_queue[p].size(); i++)
          if (!requests[port_queue[p][i]].optional && port_queue[p][i] != kept_request) return 0;
        if (line_queue[p].size() != 0 || high_beat_due[p] >= 0) return 0;
        if (snoop_queue[p].size() != 0) return 0;
      end
      if (held_write >= 0) return 0;
      foreach (entry_owner[e])
        if (entry_owner[e] >= 0 && snoops[entry_owner[e]].issue_cycle < 0 && entry_owner[e] != kept_snoop) return 0;
      return 1;
    endfunction

    function string pending_text();
      string t;
      t = "";
      for (int p = 0; p < PORTS; p++)
        t = {t, $sformatf(" port %0d: %0d headers %0d lines %0d snoops;", p, port_queue[p].size(),
                          line_queue[p].size(), snoop_queue[p].size())};
      t = {t, $sformatf(" %0d entries outstanding", outstanding_entries())};
      return t;
    endfunction

    // Optional requests that never came are lost
    function void settle();
      for (int p = 0; p < PORTS; p++) begin
        while (port_queue[p].size() != 0 && requests[port_queue[p][0]].optional) begin
          requests[port_queue[p][0]].lost = 1;
          unlist(port_queue[p][0]);
          void'(port_queue[p].pop_front());
        end
      end
      foreach (words[w]) words[w].optional = 0;
      foreach (requests[i]) requests[i].optional = 0;
    endfunction
  endclass

endpackage
