// Top-level testbench
`timescale 1ns/1ps

module xdec_tb;
  import xdec_ref_pkg::*;

  // The specification's built window count, checked against ID in the control run
  localparam int SPEC_WINDOWS = 4;
  // ID of release 2.1 (interface, register ID): "XD", the windows built, base revision 1 in bits
  // 7 to 4 and metal revision 1 in bits 3 to 0
  localparam logic [3:0] SPEC_BASE_REVISION = 4'd2;
  localparam logic [3:0] SPEC_METAL_REVISION = 4'd0;
  localparam logic [31:0] SPEC_ID = {16'h5844, 8'(SPEC_WINDOWS), SPEC_BASE_REVISION, SPEC_METAL_REVISION};
  localparam int ROOT_PORTS = 4;

  localparam int ITEM_REQUEST = 0;
  localparam int ITEM_RESERVED = 1;
  localparam int ITEM_WRITE_IN_HIGH = 2;
  localparam int ITEM_RESPONSE = 3;

  typedef struct {
    int           kind;
    logic [2:0]   opcode;
    logic [41:0]  addr;
    logic [11:0]  tag;
    logic [255:0] low;
    logic [255:0] high;
    bit           with_response;
    int           entry;
    logic [1:0]   result;
  } host_item_t;

  typedef struct {
    int         entry;
    logic [1:0] result;
    int         ready;
    int         snoop;
  } owed_t;

  typedef struct {
    logic [41:0] addr;
    bit          opcode_bit;
  } snoop_item_t;

  // Run settings
  string test_name;
  int seed;
  real period;
  int watchdog_cycles;
  xdec_ref model;
  prng rng;
  prng read_fill;

  // Clocks and resets
  logic core_clk = 0;
  logic rx_fwd_clk0 = 0;
  logic rx_fwd_clk1 = 0;
  logic cfg_clk = 0;
  logic scan_clk = 0;
  logic rst_core_n = 0;
  logic rst_rx0_n = 0;
  logic rst_rx1_n = 0;
  logic rst_cfg_n = 0;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [31:0] scan_in = '0;
  wire [31:0] scan_out;

  int rx_period_ps[2] = '{1000, 1000};
  int rx_wander_leg[2] = '{0, 0};
  real rx_phase[2] = '{0.1, 0.2};
  bit clocks_set = 0;

  // Receive and transmit lanes
  logic rx0_valid = 0;
  logic [79:0] rx0_data = '0;
  logic rx1_valid = 0;
  logic [79:0] rx1_data = '0;
  wire tx_fwd_clk;
  wire tx_valid;
  wire [39:0] tx_data;

  // Root ports
  logic [ROOT_PORTS-1:0] rp_hdr_credit = '0;
  logic [ROOT_PORTS-1:0] rp_data_credit = '0;
  logic [ROOT_PORTS-1:0] rp_snp_valid = '0;
  logic [63:0] rp_snp [ROOT_PORTS] = '{default: '0};
  wire [ROOT_PORTS-1:0] rp_hdr_valid;
  wire [63:0] rp_hdr [ROOT_PORTS];
  wire [ROOT_PORTS-1:0] rp_data_valid;
  wire [255:0] rp_data [ROOT_PORTS];
  wire [ROOT_PORTS-1:0] rp_snp_credit;

  // Control port
  logic cfg_req = 0;
  logic cfg_write = 0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire cfg_ack;
  wire [31:0] cfg_rdata;

  xdec dut (
    .core_clk(core_clk),
    .rx_fwd_clk0(rx_fwd_clk0), .rx0_valid(rx0_valid), .rx0_data(rx0_data),
    .rx_fwd_clk1(rx_fwd_clk1), .rx1_valid(rx1_valid), .rx1_data(rx1_data),
    .tx_fwd_clk(tx_fwd_clk), .tx_valid(tx_valid), .tx_data(tx_data),
    .rp0_hdr_valid(rp_hdr_valid[0]), .rp0_hdr(rp_hdr[0]), .rp0_data_valid(rp_data_valid[0]), .rp0_data(rp_data[0]),
    .rp0_snp_credit(rp_snp_credit[0]), .rp0_hdr_credit(rp_hdr_credit[0]), .rp0_data_credit(rp_data_credit[0]),
    .rp0_snp_valid(rp_snp_valid[0]), .rp0_snp(rp_snp[0]),
    .rp1_hdr_valid(rp_hdr_valid[1]), .rp1_hdr(rp_hdr[1]), .rp1_data_valid(rp_data_valid[1]), .rp1_data(rp_data[1]),
    .rp1_snp_credit(rp_snp_credit[1]), .rp1_hdr_credit(rp_hdr_credit[1]), .rp1_data_credit(rp_data_credit[1]),
    .rp1_snp_valid(rp_snp_valid[1]), .rp1_snp(rp_snp[1]),
    .rp2_hdr_valid(rp_hdr_valid[2]), .rp2_hdr(rp_hdr[2]), .rp2_data_valid(rp_data_valid[2]), .rp2_data(rp_data[2]),
    .rp2_snp_credit(rp_snp_credit[2]), .rp2_hdr_credit(rp_hdr_credit[2]), .rp2_data_credit(rp_data_credit[2]),
    .rp2_snp_valid(rp_snp_valid[2]), .rp2_snp(rp_snp[2]),
    .rp3_hdr_valid(rp_hdr_valid[3]), .rp3_hdr(rp_hdr[3]), .rp3_data_valid(rp_data_valid[3]), .rp3_data(rp_data[3]),
    .rp3_snp_credit(rp_snp_credit[3]), .rp3_hdr_credit(rp_hdr_credit[3]), .rp3_data_credit(rp_data_credit[3]),
    .rp3_snp_valid(rp_snp_valid[3]), .rp3_snp(rp_snp[3]),
    .cfg_clk(cfg_clk), .cfg_req(cfg_req), .cfg_write(cfg_write), .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack), .cfg_rdata(cfg_rdata),
    .rst_core_n(rst_core_n), .rst_rx0_n(rst_rx0_n), .rst_rx1_n(rst_rx1_n), .rst_cfg_n(rst_cfg_n),
    .scan_clk(scan_clk), .scan_mode(scan_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out));

  // Bench state
  int cycle = 0;
  event cycle_done;
  bit core_reset_active = 1;
  int core_reset_cycle = 0;
  int core_release_cycle = -100;
  bit link_reset_active = 1;
  int link_reset_cycle = 0;
  int link_release_cycle = -100;
  bit cfg_reset_active = 1;
  bit ports_enabled = 0;
  bit garbage = 0;
  bit port_garbage = 0;
  bit control_in_flight = 0;

  // Host
  host_item_t host_todo[$];
  host_item_t word_item[int];      // write completed by each host word
  host_item_t word_read[int];      // read in each host word
  host_item_t held_item;           // write whose high half is not yet built
  host_item_t host_todo_last;
  bit host_replay = 1;
  owed_t host_owed[$];
  logic [159:0] half_queue0[$];
  logic [159:0] half_queue1[$];
  int half_word0[$];
  int half_word1[$];
  int host_header_credits = 0;
  int host_line_credits = 0;
  int host_header_granted = 0;
  int host_line_granted = 0;
  int host_requests_sent = 0;
  int host_writes_sent = 0;
  bit host_listening = 0;
  bit host_ready = 0;
  bit host_high_due = 0;
  logic [255:0] host_high = '0;
  bit host_answer = 1;
  int host_answer_delay = 2;
  int glitch_percent = 0;
  bit cluster_hold[2] = '{0, 0};
  logic [11:0] next_tag = '0;

  // Background traffic
  bit generator_on = 0;
  int generator_write_percent = 50;
  bit generator_alternate = 1;
  int generator_port_mask = 4'hF;
  bit generator_last_write = 0;
  logic [41:0] recent_lines[$];

  // Long hold of the saturation case: the held port, the held read's hash, its snoop and answer
  int long_hold_port = -1;
  logic [11:0] long_hold_hash;
  int long_snoop = -1;
  logic [11:0] long_tag;
  host_item_t long_answer;
  int long_first;

  // Root-port policies
  int header_percent[ROOT_PORTS] = '{default: 0};
  int header_cap[ROOT_PORTS] = '{default: 16};
  int line_percent[ROOT_PORTS] = '{default: 0};
  int line_cap[ROOT_PORTS] = '{default: 16};
  int snoop_percent[ROOT_PORTS] = '{default: 0};
  int snoop_recent_percent = 50;
  bit hold_for_response[ROOT_PORTS] = '{default: 0};
  int waiting_snoop[ROOT_PORTS] = '{default: -1};
  snoop_item_t snoop_todo[ROOT_PORTS][$];
  logic [11:0] snoop_tag[ROOT_PORTS] = '{default: '0};
  logic [ROOT_PORTS-1:0] credit_sampled_header = '0;
  logic [ROOT_PORTS-1:0] credit_sampled_line = '0;
  int header_pulses[ROOT_PORTS] = '{default: 0};
  int line_pulses[ROOT_PORTS] = '{default: 0};

  // Sampled outputs
  logic tx_valid_high;
  logic tx_valid_low;
  logic tx_clock_high;
  logic tx_clock_low;
  logic [79:0] frame;
  logic [ROOT_PORTS-1:0] seen_hdr_valid;
  logic [63:0] seen_hdr [ROOT_PORTS];
  logic [ROOT_PORTS-1:0] seen_data_valid;
  logic [255:0] seen_data [ROOT_PORTS];
  logic [ROOT_PORTS-1:0] seen_snp_credit;
  logic [31:0] seen_scan_out;

  // Figures
  bit measuring = 0;
  int measured_requests = 0;
  int measured_lines = 0;
  int measured_cycles = 0;

  // Report and stop
  function automatic void fail(string text);
    model.fail(text);
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", model.errors);
      $error("bench found %0d errors", model.errors);
    end
    $finish;
  endtask

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period)) period = 1.0;
    forever begin
      #(period / 2.0);
      core_clk = ~core_clk;
      lane_service();
    end
  end

  task automatic rx_clock(int n);
    int k;
    int per;
    int high;
    wait (clocks_set);
    #(rx_phase[n]);
    k = 0;
    forever begin
      per = rx_period_ps[n];
      if (rx_wander_leg[n] > 0) per = rx_period_ps[n] + (((k / rx_wander_leg[n]) % 2) != 0 ? 1 : -1);
      high = per / 2;
      if (n == 0) rx_fwd_clk0 = 1; else rx_fwd_clk1 = 1;
      #(high / 1000.0);
      if (n == 0) rx_fwd_clk0 = 0; else rx_fwd_clk1 = 0;
      #((per - high) / 1000.0);
      k++;
    end
  endtask

  initial rx_clock(0);
  initial rx_clock(1);

  // A case can stretch one cfg_clk phase to move the clock against core_clk
  real cfg_clk_stretch = 0.0;

  initial begin
    wait (clocks_set);
    #3.3;
    forever begin
      #(5.0 + cfg_clk_stretch);
      cfg_clk_stretch = 0.0;
      cfg_clk = ~cfg_clk;
    end
  end

  // Receive cluster drivers
  task automatic wait_rx_negedge(int n);
    if (n == 0) @(negedge rx_fwd_clk0); else @(negedge rx_fwd_clk1);
  endtask

  task automatic wait_rx_posedge(int n);
    if (n == 0) @(posedge rx_fwd_clk0); else @(posedge rx_fwd_clk1);
  endtask

  function automatic void drive_lanes(int n, logic valid, logic [79:0] bits);
    if (n == 0) begin
      rx0_valid = valid;
      rx0_data = bits;
    end else begin
      rx1_valid = valid;
      rx1_data = bits;
    end
  endfunction

  // A half word goes on the lanes in the first bench time step that lies at least 0.11 of a period
  // after the edge before it. The core clock edges and the monitor's two steps are a quarter period
  // apart, so every half is stable from 0.11 of a period after one edge to 0.13 before the next.
  // Sharing those steps keeps the simulator's time steps per cycle few, and these set the run time.
  bit lane_due[2] = '{0, 0};
  bit lane_upper[2] = '{0, 0};
  realtime lane_due_time[2];
  logic [159:0] lane_half[2];
  int lane_word[2] = '{-1, -1};
  bit lane_sending[2] = '{0, 0};
  int lane_glitch[2] = '{0, 0};

  // Put the half word for the rising edge on the lanes
  function automatic void drive_lower_half(int n);
    logic [255:0] fill;
    if (n == 0) host_generate();
    lane_sending[n] = 0;
    lane_glitch[n] = 0;
    fill = rng.wide();
    lane_half[n] = fill[159:0];
    lane_word[n] = -1;
    if (garbage) begin
      drive_lanes(n, rng.chance(50), lane_half[n][79:0]);
    end else if (host_listening && !cluster_hold[n] && (n == 0 ? half_queue0.size() : half_queue1.size()) > 0) begin
      if (glitch_percent > 0 && rng.chance(glitch_percent)) begin
        lane_glitch[n] = 1 + rng.below(2);
      end else begin
        if (n == 0) begin
          lane_half[n] = half_queue0.pop_front();
          lane_word[n] = half_word0.pop_front();
        end else begin
          lane_half[n] = half_queue1.pop_front();
          lane_word[n] = half_word1.pop_front();
        end
        lane_sending[n] = 1;
      end
      drive_lanes(n, lane_sending[n] || lane_glitch[n] == 1, lane_half[n][79:0]);
    end else begin
      drive_lanes(n, 0, lane_half[n][79:0]);
    end
  endfunction

  // Put the half word for the falling edge on the lanes
  function automatic void drive_upper_half(int n);
    if (garbage) drive_lanes(n, rng.chance(50), lane_half[n][159:80]);
    else drive_lanes(n, lane_sending[n] || lane_glitch[n] == 2, lane_half[n][159:80]);
  endfunction

  // Called in every bench time step of the core clock and the monitor
  function automatic void lane_service();
    for (int n = 0; n < 2; n++) begin
      if (lane_due[n] && $realtime >= lane_due_time[n]) begin
        lane_due[n] = 0;
        if (lane_upper[n]) drive_upper_half(n);
        else drive_lower_half(n);
      end
    end
  endfunction

  function automatic void lane_schedule(int n, bit upper);
    if (lane_due[n]) fail($sformatf("bench: cluster %0d lanes not driven between two edges", n));
    lane_upper[n] = upper;
    lane_due_time[n] = $realtime + 0.11 * period - 0.0001;
    lane_due[n] = 1;
  endfunction

  task automatic cluster_edges(int n);
    forever begin
      wait_rx_negedge(n);
      lane_schedule(n, 0);
      wait_rx_posedge(n);

      // A half popped just before a receive link reset is not sent
      if (lane_sending[n] && !host_listening) lane_sending[n] = 0;
      if (lane_sending[n]) model.half_sent(n, lane_word[n], $realtime);
      lane_schedule(n, 1);
    end
  endtask

  initial begin
    wait (clocks_set);
    cluster_edges(0);
  end

  initial begin
    wait (clocks_set);
    cluster_edges(1);
  end

  // Host word building
  function automatic host_item_t read_item(logic [41:0] a);
    host_item_t it;
    it.kind = ITEM_REQUEST;
    it.opcode = OPCODE_READ;
    it.addr = a;
    it.tag = next_tag;
    next_tag++;
    it.low = '0;
    it.high = '0;
    it.with_response = 0;
    it.entry = 0;
    it.result = 0;
    return it;
  endfunction

  function automatic host_item_t write_item(logic [41:0] a);
    host_item_t it;
    it = read_item(a);
    it.opcode = OPCODE_WRITE;
    it.low = rng.wide();
    it.high = rng.wide();
    return it;
  endfunction

  function automatic void host_generate();
    logic [63:0] hdr;
    logic [255:0] data;
    bit in_high;
    bit any;
    int w;
    if (!host_listening || !host_ready || half_queue0.size() != 0 || half_queue1.size() > 2) return;
    if (generator_on && host_todo.size() < 2) generate_background();
    hdr = '0;
    data = rng.wide();
    in_high = host_high_due;
    any = 0;
    if (in_high) begin
      data = host_high;
      host_high_due = 0;
      any = 1;
    end

    // Request slot
    if (host_todo.size() != 0) begin
      host_item_t it;
      it = host_todo[0];
      case (it.kind)
        ITEM_REQUEST: begin
          if (it.opcode == OPCODE_WRITE) begin
            if (!in_high && host_header_credits > 0 && host_line_credits > 0) begin
              hdr[56:0] = {it.tag, it.opcode, it.addr};
              data = it.low;
              host_high = it.high;
              host_high_due = 1;
              held_item = it;
              host_header_credits--;
              host_line_credits--;
              host_writes_sent++;
              host_requests_sent++;
              void'(host_todo.pop_front());
            end
          end else if (host_header_credits > 0) begin
            hdr[56:0] = {it.tag, it.opcode, it.addr};
            host_header_credits--;
            host_requests_sent++;
            host_todo_last = it;
            void'(host_todo.pop_front());
          end
        end
        ITEM_RESERVED: begin
          if (host_header_credits > 0) begin
            hdr[56:0] = {it.tag, it.opcode, it.addr};
            host_header_credits--;
            void'(host_todo.pop_front());
          end
        end
        ITEM_WRITE_IN_HIGH: begin
          if (in_high && host_header_credits > 0 && host_line_credits > 0) begin
            hdr[56:0] = {it.tag, OPCODE_WRITE, it.addr};
            host_header_credits--;
            host_line_credits--;
            void'(host_todo.pop_front());
          end
        end
        ITEM_RESPONSE: begin
          hdr[63:57] = {it.result, 4'(it.entry), 1'b1};
          void'(host_todo.pop_front());
        end
        default: ;
      endcase
      if (hdr[44:42] != 0 && it.with_response) hdr[63:57] = {it.result, 4'(it.entry), 1'b1};
    end

    // Response field
    if (!hdr[57] && host_answer && host_owed.size() != 0 && host_owed[0].ready <= cycle) begin
      owed_t o;
      o = host_owed.pop_front();
      hdr[63:57] = {o.result, 4'(o.entry), 1'b1};
    end

    any = any || hdr[44:42] != 0 || hdr[57];
    if (!any) return;
    w = model.add_word(hdr, data);
    if (in_high) word_item[w] = held_item;
    if (hdr[44:42] == OPCODE_READ) word_read[w] = host_todo_last;
    half_queue0.push_back({data[95:0], hdr});
    half_word0.push_back(w);
    half_queue1.push_back(data[255:96]);
    half_word1.push_back(w);
    if (hdr[44:42] == OPCODE_READ || hdr[44:42] == OPCODE_WRITE) begin
      recent_lines.push_back(hdr[41:0]);
      if (recent_lines.size() > 16) void'(recent_lines.pop_front());
    end
  endfunction

  // Addresses
  function automatic logic [41:0] line_in_window(int w);
    logic [41:0] a;
    int span;
    span = int'(model.window[w].limit) - int'(model.window[w].base) + 1;
    a = rng.line();
    a[41:14] = model.window[w].base + 28'(rng.below(span));
    return a;
  endfunction

  function automatic logic [41:0] line_for_port(int p);
    logic [41:0] a;
    for (int i = 0; i < 400; i++) begin
      int w;
      w = rng.below(model.windows);
      if (model.window[w].enable) begin
        a = line_in_window(w);
        if (model.decode(a) == p && (long_hold_port < 0 || line_hash(a) != long_hold_hash)) return a;
      end
    end
    fail($sformatf("bench: no line found for port %0d", p));
    return '0;
  endfunction

  // An alias at port p where the decode allows one, else at any port
  function automatic logic [41:0] alias_for_port(logic [41:0] line, int p);
    logic [41:0] a;
    for (int k = 0; k < ROOT_PORTS; k++) begin
      for (int i = 0; i < 200; i++) begin
        a = line_for_port((p + k) % ROOT_PORTS);
        a[11:0] = line_hash(line) ^ a[23:12] ^ a[35:24] ^ {6'b0, a[41:36]};
        if (a != line && model.decode(a) == (p + k) % ROOT_PORTS && line_hash(a) == line_hash(line)) return a;
      end
    end
    fail("bench: no alias found");
    return '0;
  endfunction

  // A line whose hash matches no pending request and no snoop the bench knows of
  function automatic logic [41:0] fresh_line(int p);
    logic [41:0] a;
    for (int i = 0; i < 400; i++) begin
      bit clash;
      a = line_for_port(p);
      clash = model.bucket[line_hash(a)].size() != 0;
      foreach (model.snoops[s]) if (model.snoops[s].issue_cycle < 0 && line_hash(model.snoops[s].addr) == line_hash(a)) clash = 1;
      foreach (recent_lines[i]) if (line_hash(recent_lines[i]) == line_hash(a)) clash = 1;
      if (!clash) return a;
    end
    fail("bench: no fresh line found");
    return a;
  endfunction

  function automatic logic [41:0] any_line();
    logic [41:0] a;
    for (int i = 0; i < 400; i++) begin
      a = line_for_port(rng.below(ROOT_PORTS));
      if (generator_port_mask[model.decode(a)]) return a;
    end
    return a;
  endfunction

  function automatic void generate_background();
    logic [41:0] a;
    bit write;
    a = any_line();
    if (generator_alternate) write = !generator_last_write;
    else write = rng.chance(generator_write_percent);
    generator_last_write = write;
    host_todo.push_back(write ? write_item(a) : read_item(a));
  endfunction

  function automatic void send_read(logic [41:0] a);
    host_todo.push_back(read_item(a));
  endfunction

  function automatic void send_write(logic [41:0] a);
    host_todo.push_back(write_item(a));
  endfunction

  function automatic int find_request(logic [11:0] tag);
    for (int i = model.requests.size() - 1; i >= 0; i--) if (model.requests[i].tag == tag) return i;
    return -1;
  endfunction

  // Root-port models
  function automatic void drive_root_ports();
    for (int p = 0; p < ROOT_PORTS; p++) begin
      bit give;
      int unused;
      credit_sampled_header[p] = rp_hdr_credit[p];
      credit_sampled_line[p] = rp_data_credit[p];
      rp_hdr_credit[p] = 0;
      rp_data_credit[p] = 0;
      rp_snp_valid[p] = 0;
      rp_snp[p] = {rng.next(), rng.next()};
      if (port_garbage) begin
        rp_hdr_credit[p] = rng.chance(50);
        rp_data_credit[p] = rng.chance(50);
        rp_snp_valid[p] = rng.chance(50);
        continue;
      end
      if (!ports_enabled) continue;

      // Header credits
      if (hold_for_response[p] && waiting_snoop[p] >= 0 && model.snoops.size() > waiting_snoop[p] &&
          model.snoops[waiting_snoop[p]].issue_cycle >= 0)
        waiting_snoop[p] = -1;
      unused = model.header_count[p] + int'(credit_sampled_header[p]);
      give = unused < header_cap[p] && rng.chance(header_percent[p]);
      // A holding root port still leaves one credit at the slice, as the interface requires
      if (hold_for_response[p] && waiting_snoop[p] >= 0 && model.snoops[waiting_snoop[p]].frame_cycle >= 0)
        give = unused < 1;
      if (header_pulses[p] > 0) begin
        give = 1;
        header_pulses[p]--;
      end
      rp_hdr_credit[p] = give;

      // Line credits
      unused = model.line_count[p] + int'(credit_sampled_line[p]);
      give = unused < line_cap[p] && rng.chance(line_percent[p]);
      if (line_pulses[p] > 0) begin
        give = 1;
        line_pulses[p]--;
      end
      rp_data_credit[p] = give;

      // Snoops
      if (model.snoop_credits_total[p] - model.snoops_sent_total[p] > 0) begin
        snoop_item_t it;
        bit go;
        go = 0;
        if (snoop_todo[p].size() != 0) begin
          it = snoop_todo[p].pop_front();
          go = 1;
        end else if (snoop_percent[p] > 0 && rng.chance(snoop_percent[p])) begin
          if (recent_lines.size() != 0 && rng.chance(snoop_recent_percent))
            it.addr = recent_lines[rng.below(recent_lines.size())];
          else if (snoop_recent_percent == 0)
            it.addr = fresh_line(rng.below(ROOT_PORTS));
          else
            it.addr = any_line();
          it.opcode_bit = rng.next() % 2;
          go = 1;
        end
        if (go) begin
          logic [63:0] snp;
          int s;
          snp = {rng.next(), rng.next()};
          snp[56:0] = {snoop_tag[p], 2'(p), it.opcode_bit, it.addr};
          snoop_tag[p]++;
          rp_snp_valid[p] = 1;
          rp_snp[p] = snp;
          s = model.snoop_sent(p, cycle + 1, snp, 2'(rng.next()));
          if (hold_for_response[p]) waiting_snoop[p] = s;
        end
      end
    end
  endfunction

  // Control port master
  bit cfg_busy = 0;
  int stall_floor = 0;
  int stall_ceiling = 0;

  realtime cfg_done_time = -1;

  task automatic cfg_access(bit write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    int waited;

    // Start right after the previous access, which ended 1 ns after a cfg_clk edge
    if ($realtime != cfg_done_time || cfg_busy) begin
      @(posedge cfg_clk);
      while (cfg_busy || cfg_reset_active) @(posedge cfg_clk);
      #1;
    end
    cfg_busy = 1;

    // Note where the access starts, for the bounds of STALL_SNOOP
    model.access_first = cycle;
    stall_floor = model.stall_low;
    cfg_write = write;
    cfg_addr = addr;
    // A read carries random write data, which must never be written
    cfg_wdata = write ? wdata : read_fill.next();
    cfg_req = 1;
    if (write && addr == 12'h001) control_in_flight = 1;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      #1;
      waited++;
    end while (!cfg_ack && waited < 400);
    if (!cfg_ack) fail($sformatf("control port: no acknowledge for address %h", addr));
    rdata = cfg_rdata;
    model.access_last = cycle;
    stall_ceiling = model.stall_high;
    if (write) model.reg_write(addr, wdata);
    cfg_req = 0;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      #1;
      waited++;
    end while (cfg_ack && waited < 400);
    if (cfg_ack) fail("control port: acknowledge stays high");
    control_in_flight = 0;
    cfg_busy = 0;
    cfg_done_time = $realtime;
  endtask

  task automatic cfg_write_reg(logic [11:0] addr, logic [31:0] data);
    logic [31:0] ignored;
    cfg_access(1, addr, data, ignored);
  endtask

  task automatic cfg_check(logic [11:0] addr);
    logic [31:0] data;
    logic [31:0] expected;
    cfg_access(0, addr, 0, data);
    expected = model.reg_read(addr);
    if (addr == 12'h009) model.check_stall_read(data, stall_floor, stall_ceiling, "register 009");
    else if (data !== expected) fail($sformatf("register %h reads %h, expected %h", addr, data, expected));
  endtask

  task automatic cfg_read(logic [11:0] addr, output logic [31:0] data);
    cfg_access(0, addr, 0, data);
  endtask

  // Control port protocol
  bit cfg_monitor_armed = 0;
  logic cfg_ack_before = 0;
  logic cfg_req_before = 0;
  int cfg_reset_cycles = 0;
  always @(posedge cfg_clk) begin
    #1;
    if (cfg_monitor_armed && !cfg_reset_active) begin
      if (cfg_ack && !cfg_ack_before && !cfg_req_before) fail("control port: acknowledge without a request");
      if (!cfg_ack && cfg_ack_before && cfg_req_before) fail("control port: acknowledge dropped before the request");
    end
    if (cfg_monitor_armed && core_reset_active && cycle > core_reset_cycle + 40 && cfg_ack)
      fail("control port: acknowledge during a core reset");
    if (rst_cfg_n === 0) cfg_reset_cycles++; else cfg_reset_cycles = 0;
    if (cfg_reset_cycles >= 2 && cfg_ack !== 0) fail("control port: acknowledge during a control reset");
    cfg_ack_before = cfg_ack;
    cfg_req_before = cfg_req;
    if (!cfg_reset_active && rst_cfg_n === 1 && !core_reset_active) cfg_monitor_armed = 1;
  end

  // Control port handshake across a core reset, checked at every change of cfg_req and cfg_ack
  bit cfg_strict = 0;
  string cfg_strict_case = "";
  int cfg_req_rises = 0;
  int cfg_ack_rises = 0;

  always @(cfg_req) begin
    if (cfg_strict && cfg_req === 1) cfg_req_rises++;
  end

  always @(cfg_ack) begin
    if (cfg_strict) begin
      if (cfg_ack === 1) begin
        cfg_ack_rises++;
        if (cfg_req !== 1)
          fail($sformatf("%s: cfg_ack rises with cfg_req low (acknowledge %0d for %0d requests)", cfg_strict_case,
                         cfg_ack_rises, cfg_req_rises));
        else if (cfg_ack_rises != cfg_req_rises)
          fail($sformatf("%s: cfg_ack rises again for one request (acknowledge %0d for %0d requests)", cfg_strict_case,
                         cfg_ack_rises, cfg_req_rises));
      end else if (cfg_req === 1) begin
        fail($sformatf("%s: cfg_ack falls while cfg_req is high", cfg_strict_case));
      end else if (cfg_ack !== 0) begin
        fail($sformatf("%s: cfg_ack is %b", cfg_strict_case, cfg_ack));
      end
    end
  end

  // Transmit pins at a core reset: 0 in every sample from the first falling edge of core_clk after
  // rst_core_n falls, through the third rising edge after it rises, where tx_fwd_clk must be high
  bit tx_reset_watch = 0;
  int tx_quiet_from = 0;
  int tx_clock_first = 32'h3FFF_FFFF;
  int tx_reset_samples = 0;
  bit tx_clock_seen = 0;
  string tx_reset_case = "";

  function automatic void check_transmit_reset();
    if (cycle < tx_quiet_from || cycle > tx_clock_first) return;
    if (cycle == tx_clock_first) begin
      tx_clock_seen = 1;
      if (tx_clock_high !== 1)
        fail($sformatf("%s: tx_fwd_clk is %b in the high phase after the third rising edge after the release",
                       tx_reset_case, tx_clock_high));
      return;
    end

    // The high phase of the first cycle comes before the first falling edge when the reset falls in the low phase
    if (cycle > tx_quiet_from) begin
      tx_reset_samples++;
      if (tx_clock_high !== 0 || tx_valid_high !== 0 || frame[39:0] !== 0)
        fail($sformatf("%s: high phase of cycle %0d of the reset shows tx_fwd_clk %b, tx_valid %b, tx_data %h",
                       tx_reset_case, cycle - core_reset_cycle, tx_clock_high, tx_valid_high, frame[39:0]));
    end
    tx_reset_samples++;
    if (tx_clock_low !== 0 || tx_valid_low !== 0 || frame[79:40] !== 0)
      fail($sformatf("%s: low phase of cycle %0d of the reset shows tx_fwd_clk %b, tx_valid %b, tx_data %h",
                     tx_reset_case, cycle - core_reset_cycle, tx_clock_low, tx_valid_low, frame[79:40]));
  endfunction

  // Per-cycle monitor
  task automatic process_cycle();
    bit core_quiet;
    bit link_quiet;
    if (tx_reset_watch) check_transmit_reset();
    core_quiet = core_reset_active && cycle >= core_reset_cycle + 3 && cycle <= core_release_cycle + 1;
    if (core_reset_active && cycle < core_reset_cycle + 3) return;
    if (seen_scan_out !== 32'b0) fail($sformatf("scan_out is %h with scan_mode 0", seen_scan_out));

    // Outputs held in reset
    if (core_reset_active) begin
      if (core_quiet || rst_core_n === 0) begin
        if (seen_hdr_valid !== 0 || seen_data_valid !== 0 || seen_snp_credit !== 0)
          fail("root-port valid or credit high during a core reset");
        if (tx_valid_high !== 0 || tx_valid_low !== 0) fail("tx_valid high during a core reset");
        if (tx_clock_high !== 0 || tx_clock_low !== 0) fail("tx_fwd_clk toggles during a core reset");
      end
      for (int p = 0; p < ROOT_PORTS; p++) model.observe_snoop_credit(p, cycle, seen_snp_credit[p] === 1);
      return;
    end

    // Transmit lanes
    if (tx_clock_high !== 1 || tx_clock_low !== 0)
      fail($sformatf("tx_fwd_clk shows %b in the high phase and %b in the low phase", tx_clock_high, tx_clock_low));
    if (tx_valid_high !== tx_valid_low) fail("tx_valid differs between the phases of one cycle");
    if ($isunknown({seen_hdr_valid, seen_data_valid, seen_snp_credit, tx_valid_high}))
      fail("unknown valid or credit output");
    link_quiet = link_reset_active && cycle >= link_reset_cycle + 4;
    if (tx_valid_high === 1) begin
      if (link_quiet) fail($sformatf("frame %h sent during a receive link reset", frame));
      if (frame[79:56] !== 0) fail($sformatf("frame bits 79:56 are %h", frame[79:56]));
      if (!frame[49] && frame[55:50] == 0) fail("tx_valid high with an empty frame");
      if (!model.enable && !control_in_flight && frame[55:50] != 0) fail("credits granted while ENABLE is 0");
    end

    model.observe(cycle, seen_hdr_valid, seen_hdr, seen_data_valid, seen_data, credit_sampled_header,
                  credit_sampled_line, tx_valid_high === 1, frame, host_listening);
    for (int p = 0; p < ROOT_PORTS; p++) model.observe_snoop_credit(p, cycle, seen_snp_credit[p] === 1);

    // Host takes credits and snoops
    if (tx_valid_high === 1 && host_listening) begin
      host_ready = 1;
      host_header_credits += int'(frame[52:50]);
      host_line_credits += int'(frame[55:53]);
      host_header_granted += int'(frame[52:50]);
      host_line_granted += int'(frame[55:53]);
      if (host_header_credits > DISPATCH_ENTRIES) fail($sformatf("host holds %0d header credits", host_header_credits));
      if (host_line_credits > DATA_SLOTS) fail($sformatf("host holds %0d line credits", host_line_credits));
      if (frame[49]) begin
        owed_t o;
        int s;
        s = model.entry_owner[int'(frame[48:45])];
        if (s >= 0) begin
          o.entry = int'(frame[48:45]);
          o.result = model.snoops[s].result;
          o.ready = cycle + rng.below(host_answer_delay + 1);
          o.snoop = s;
          host_owed.push_back(o);
        end
      end
    end

    // Throughput window
    if (measuring) begin
      measured_cycles++;
      for (int p = 0; p < ROOT_PORTS; p++) begin
        if (seen_hdr_valid[p] && seen_hdr[p][44:42] != OPCODE_RESPONSE) measured_requests++;
      end
    end
  endtask

  initial begin
    wait (clocks_set);
    forever begin
      @(posedge core_clk);
      cycle++;

      // Sample the high phase of the transmit lanes and the root-port outputs, which all come from
      // registers, and then drive the root-port inputs in the same time step
      #(0.25 * period);
      tx_valid_high = tx_valid;
      tx_clock_high = tx_fwd_clk;
      frame[39:0] = tx_data;
      seen_hdr_valid = rp_hdr_valid;
      seen_data_valid = rp_data_valid;
      seen_snp_credit = rp_snp_credit;
      seen_scan_out = scan_out;
      for (int p = 0; p < ROOT_PORTS; p++) begin
        seen_hdr[p] = rp_hdr[p];
        seen_data[p] = rp_data[p];
      end
      drive_root_ports();
      lane_service();
      #(0.5 * period);
      tx_valid_low = tx_valid;
      tx_clock_low = tx_fwd_clk;
      frame[79:40] = tx_data;
      if (measuring) begin
        for (int p = 0; p < ROOT_PORTS; p++)
          if (seen_data_valid[p] && model.high_beat_due[p] < 0) measured_lines++;
      end
      process_cycle();
      lane_service();
      if (cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: run passed %0d cycles;%s", watchdog_cycles, model.pending_text()));
        finish_run();
      end
      -> cycle_done;
    end
  end

  task automatic wait_cycles(int n);
    repeat (n) @(cycle_done);
  endtask

  // Resets
  function automatic void host_reset();
    host_listening = 0;
    host_ready = 0;
    host_header_credits = 0;
    host_line_credits = 0;
    host_header_granted = 0;
    host_line_granted = 0;
    host_high_due = 0;
    host_owed.delete();
    half_queue0.delete();
    half_queue1.delete();
    half_word0.delete();
    half_word1.delete();
  endfunction

  // Put back the requests of words that never reached the pins, in their order
  function automatic void host_replay_lost();
    host_item_t again[$];
    int seen[int];
    if (!host_replay) return;
    for (int i = 0; i < half_word0.size(); i++) seen[half_word0[i]] = 1;
    for (int i = 0; i < half_word1.size(); i++) seen[half_word1[i]] = 1;
    foreach (seen[w]) begin
      if (word_item.exists(w)) again.push_back(word_item[w]);
      if (word_read.exists(w)) again.push_back(word_read[w]);
    end
    if (host_high_due) again.push_back(held_item);
    for (int i = again.size() - 1; i >= 0; i--) begin
      host_todo.push_front(again[i]);
      host_requests_sent--;
      if (again[i].opcode == OPCODE_WRITE) host_writes_sent--;
    end
  endfunction

  function automatic void root_ports_reset();
    for (int p = 0; p < ROOT_PORTS; p++) begin
      snoop_todo[p].delete();
      waiting_snoop[p] = -1;
      header_pulses[p] = 0;
      line_pulses[p] = 0;
    end
    ports_enabled = 0;
  endfunction

  // Assert a reset 0.4 of a cycle after an edge and hold it for the given cycles of the slowest clock
  task automatic core_reset(int cycles, bit with_garbage);
    core_reset_at(0.4, cycles, with_garbage);
  endtask

  task automatic core_reset_at(real offset, int cycles, bit with_garbage);
    @(cycle_done);
    @(posedge core_clk);
    #(offset * period);
    core_reset_hold(cycles * period * 1.002, with_garbage);
  endtask

  // Assert the core reset now and hold it for the given time
  task automatic core_reset_hold(real length, bit with_garbage);
    tx_quiet_from = core_clk === 1 ? cycle : cycle + 1;
    tx_clock_first = 32'h3FFF_FFFF;
    rst_core_n = 0;
    core_reset_active = 1;
    core_reset_cycle = cycle;
    core_release_cycle = 32'h3FFF_FFFF;
    model.reset_all();
    host_reset();
    root_ports_reset();
    host_todo.delete();
    generator_on = 0;
    garbage = with_garbage;
    port_garbage = with_garbage;
    #(length - 1.2 * period);
    garbage = 0;
    port_garbage = 0;
    #(1.2 * period);
    rst_core_n = 1;
    core_release_cycle = cycle;
    tx_clock_first = cycle + 3;
    note($sformatf("core reset released after %0d cycles", cycle - core_reset_cycle));
    wait_reset_end();
    core_reset_active = 0;
    link_reset_active = 0;
    host_listening = 1;
  endtask

  // A reset ends at the latest at the third rising edge after its input rises
  task automatic wait_reset_end();
    repeat (3) @(posedge core_clk);
    #(0.05 * period);
  endtask

  task automatic link_reset(int n, int cycles, bit with_garbage);
    @(posedge core_clk);
    #(0.4 * period);
    if (n == 0) rst_rx0_n = 0; else rst_rx1_n = 0;
    link_reset_active = 1;
    link_reset_cycle = cycle;
    host_replay_lost();
    host_reset();
    model.link_reset(cycle);
    garbage = with_garbage;
    #(cycles * period * 1.002 - 1.2 * period);
    garbage = 0;
    #(1.2 * period);
    if (n == 0) rst_rx0_n = 1; else rst_rx1_n = 1;
    link_release_cycle = cycle;
    model.link_reset_end();
    link_reset_active = 0;
    wait_reset_end();
    host_listening = 1;
    note($sformatf("receive link reset of cluster %0d released", n));
  endtask

  // Waits
  task automatic wait_drained(string where, int timeout);
    int start;
    start = cycle;
    while (!(model.drained() && host_todo.size() == 0 && !host_high_due && half_queue0.size() == 0 &&
             half_queue1.size() == 0 && host_owed.size() == 0)) begin
      @(cycle_done);
      if (cycle - start > timeout) begin
        fail($sformatf("%s: not drained after %0d cycles:%s host %0d items", where, timeout,
                       model.pending_text(), host_todo.size()));
        return;
      end
    end
    model.settle();
  endtask

  task automatic expect_idle_credits(string where);
    wait_cycles(40);
    if (host_header_credits != DISPATCH_ENTRIES || host_line_credits != DATA_SLOTS)
      fail($sformatf("%s: host holds %0d header and %0d line credits when idle, expected %0d and %0d", where,
                     host_header_credits, host_line_credits, DISPATCH_ENTRIES, DATA_SLOTS));
    for (int p = 0; p < ROOT_PORTS; p++) begin
      int held;
      held = model.snoop_credits_total[p] - model.snoops_sent_total[p];
      if (held != SNOOP_QUEUE_ENTRIES)
        fail($sformatf("%s: root port %0d holds %0d snoop credits when idle", where, p, held));
    end
  endtask

  task automatic quiesce(string where);
    bit generator;
    generator = generator_on;
    generator_on = 0;
    wait_drained(where, 6000);
    expect_idle_credits(where);
    note($sformatf("%s: drained", where));
    generator_on = generator;
  endtask

  task automatic check_errors(string where);
    cfg_check(12'h004);
    cfg_check(12'h007);
    cfg_check(12'h008);
    if (model.err_miss != 0) begin
      cfg_check(12'h005);
      cfg_check(12'h006);
    end
  endtask

  task automatic check_status(int outstanding, bit link);
    logic [31:0] data;
    cfg_read(12'h002, data);
    if (data !== {23'b0, link, 3'b0, 5'(outstanding)})
      fail($sformatf("STATUS reads %h, expected %0d entries and link reset %0d", data, outstanding, link));
  endtask

  // Root-port policy helpers
  // A port that holds the long stall keeps its settings
  function automatic void ports_credit(int header_pct, int header_max, int line_pct, int line_max);
    for (int p = 0; p < ROOT_PORTS; p++) begin
      if (p == long_hold_port) continue;
      header_percent[p] = header_pct;
      header_cap[p] = header_max;
      line_percent[p] = line_pct;
      line_cap[p] = line_max;
    end
  endfunction

  function automatic void ports_snoop(int pct);
    for (int p = 0; p < ROOT_PORTS; p++) if (p != long_hold_port) snoop_percent[p] = pct;
  endfunction

  // Stop a port's header credits and use up all but the reserved one, so that its queue holds
  task automatic stall_port(int p);
    header_percent[p] = 0;
    header_pulses[p] = 0;
    wait_cycles(4);
    for (int round = 0; round < 4 && model.header_count[p] > 1; round++) begin
      int n;
      n = model.header_count[p] - 1;
      for (int i = 0; i < n; i++) send_read(line_for_port(p));
      while (host_todo.size() != 0 || host_high_due) @(cycle_done);
      wait_cycles(16);
    end
    if (model.header_count[p] > 1) fail($sformatf("bench: port %0d still holds %0d header credits", p, model.header_count[p]));
    if (model.header_count[p] == 0) header_pulses[p] = 1;
    wait_cycles(3);
  endtask

  function automatic void snoop_from(int p, logic [41:0] a);
    snoop_item_t it;
    it.addr = a;
    it.opcode_bit = rng.next() % 2;
    snoop_todo[p].push_back(it);
  endfunction

  // Configuration
  task automatic write_region(logic [11:0] base_addr, logic [27:0] base, logic [27:0] limit,
                              logic [41:0] mask0, logic [41:0] mask1, logic [3:0] target, bit enable);
    logic [31:0] value[7];
    value = '{{4'b0, base}, {4'b0, limit}, mask0[31:0], {22'b0, mask0[41:32]}, mask1[31:0], {22'b0, mask1[41:32]},
              {24'b0, target, 3'b0, enable}};

    // Write only what differs, with the enable last
    for (int i = 0; i < 7; i++) if (i == 6 || model.reg_read(base_addr + 12'(i)) !== value[i]) cfg_write_reg(base_addr + 12'(i), value[i]);
  endtask

  function automatic logic [11:0] window_addr(int w);
    return 12'h100 + 12'(8 * w);
  endfunction

  function automatic logic [11:0] range_addr(int b, int r);
    return 12'h200 + 12'(32 * b + 8 * r);
  endfunction

  // Window 0 spreads over all four ports; window 2 goes to bridge 1, whose second range covers half of it.
  task automatic configure_basic();
    write_region(window_addr(0), 28'h100, 28'h1FF, 42'(1) << 8, '0, 4'b0010, 1);
    write_region(window_addr(2), 28'h800, 28'h80F, '0, '0, 4'b1111, 1);
    write_region(range_addr(0, 0), 28'h000, 28'h1FF, 42'(1) << 7, '0, 4'b0010, 1);
    write_region(range_addr(1, 0), 28'h100, 28'h2FF, (42'(1) << 5) | (42'(1) << 41), 42'(1) << 11, 4'b1100, 1);
    write_region(range_addr(1, 1), 28'h800, 28'h807, '0, '0, 4'b1111, 1);
    cfg_write_reg(12'h001, 1);
  endtask

  // Adds an overlapping window, high mask bits, a disabled window and more ranges
  task automatic configure_full();
    write_region(window_addr(0), 28'h100, 28'h1FF, 42'(1) << 8, '0, 4'b0010, 1);
    write_region(window_addr(1), 28'h180, 28'h2FF, (42'(1) << 9) | (42'(1) << 35), (42'(1) << 10) | (42'(1) << 40),
                 4'b1001, 1);
    write_region(window_addr(2), 28'h800, 28'h80F, '0, '0, 4'b1111, 1);
    write_region(window_addr(3), 28'h800_0000, 28'hEFF_FFFF, (42'(1) << 31) | (42'(1) << 20), (42'(1) << 27) | (42'(1) << 29),
                 4'b0110, 1);
    if (model.windows > 4)
      write_region(window_addr(model.windows - 1), 28'hA00, 28'hA3F, 42'(1) << 3, 42'(1) << 4, 4'b0110, 1);
    write_region(range_addr(0, 0), 28'h000, 28'h1FF, 42'(1) << 7, '0, 4'b0010, 1);
    write_region(range_addr(0, 1), 28'h000, 28'hFFF_FFFF, (42'(1) << 6) | (42'(1) << 33), 42'(1) << 12, 4'b0110, 1);
    write_region(range_addr(1, 0), 28'h100, 28'h2FF, (42'(1) << 5) | (42'(1) << 41), 42'(1) << 11, 4'b1100, 1);
    write_region(range_addr(1, 1), 28'h800, 28'h807, '0, '0, 4'b1111, 1);
    write_region(range_addr(1, 3), 28'hA00, 28'hFFF_FFFF, 42'(1) << 2, '0, 4'b0001, 1);
    cfg_write_reg(12'h001, 1);
  endtask

  // Start of every run
  task automatic start_run(int timeout_cycles);
    watchdog_cycles = timeout_cycles;
    @(cycle_done);

    // Release the control reset after its 8 cfg_clk cycles, in parallel with the others
    fork
      begin
        repeat (9) @(posedge cfg_clk);
        #1;
        rst_cfg_n = 1;
        repeat (3) @(posedge cfg_clk);
        cfg_reset_active = 0;
      end
    join_none
    wait_cycles(4);
    #(17 * period * 1.002);
    rst_core_n = 1;
    rst_rx0_n = 1;
    rst_rx1_n = 1;
    core_release_cycle = cycle;
    link_release_cycle = cycle;
    model.link_reset_end();
    wait_reset_end();
    core_reset_active = 0;
    link_reset_active = 0;
    host_listening = 1;
    ports_enabled = 1;
    note("resets released");
    read_windows();
  endtask

  // Size the model from ID's window count. The release byte is checked by the runs that compare ID
  // with the model.
  task automatic read_windows();
    logic [31:0] id;
    int count;
    cfg_read(12'h000, id);
    count = int'(id[15:8]);
    if (id[31:16] !== 16'h5844 || count < 4 || count > 12) begin
      fail($sformatf("ID reads %h", id));
      count = SPEC_WINDOWS;
    end
    model.windows = count;
    note($sformatf("%0d windows", count));
  endtask

  // Tests
  `include "xdec_tests.svh"

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period)) period = 1.0;
    rng = new(longint'(seed) * 7919 + 17);
    read_fill = new(longint'(seed) * 104729 + 3);
    model = new(SPEC_WINDOWS, longint'(seed), period);
    model.trace = $test$plusargs("trace");
    watchdog_cycles = 200000;
    set_clocks();
    clocks_set = 1;
    $display("[0] test %s seed %0d period %0.3f ns", test_name, seed, period);
    run_test();
    finish_run();
  end

endmodule
