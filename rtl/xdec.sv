// Interleave decoder slice

module xdec #(
    parameter int WINDOWS = 4
) (
    // Receive clusters
    input  logic         rx_fwd_clk0,
    input  logic         rx_fwd_clk1,
    input  logic         rx0_valid,
    input  logic [79:0]  rx0_data,
    input  logic         rx1_valid,
    input  logic [79:0]  rx1_data,

    // Transmit
    output logic         tx_fwd_clk,
    output logic         tx_valid,
    output logic [39:0]  tx_data,

    // Core clock
    input  logic         core_clk,

    // Root port 0
    output logic         rp0_hdr_valid,
    output logic [63:0]  rp0_hdr,
    output logic         rp0_data_valid,
    output logic [255:0] rp0_data,
    output logic         rp0_snp_credit,
    input  logic         rp0_hdr_credit,
    input  logic         rp0_data_credit,
    input  logic         rp0_snp_valid,
    input  logic [63:0]  rp0_snp,

    // Root port 1
    output logic         rp1_hdr_valid,
    output logic [63:0]  rp1_hdr,
    output logic         rp1_data_valid,
    output logic [255:0] rp1_data,
    output logic         rp1_snp_credit,
    input  logic         rp1_hdr_credit,
    input  logic         rp1_data_credit,
    input  logic         rp1_snp_valid,
    input  logic [63:0]  rp1_snp,

    // Root port 2
    output logic         rp2_hdr_valid,
    output logic [63:0]  rp2_hdr,
    output logic         rp2_data_valid,
    output logic [255:0] rp2_data,
    output logic         rp2_snp_credit,
    input  logic         rp2_hdr_credit,
    input  logic         rp2_data_credit,
    input  logic         rp2_snp_valid,
    input  logic [63:0]  rp2_snp,

    // Root port 3
    output logic         rp3_hdr_valid,
    output logic [63:0]  rp3_hdr,
    output logic         rp3_data_valid,
    output logic [255:0] rp3_data,
    output logic         rp3_snp_credit,
    input  logic         rp3_hdr_credit,
    input  logic         rp3_data_credit,
    input  logic         rp3_snp_valid,
    input  logic [63:0]  rp3_snp,

    // Control port
    input  logic         cfg_clk,
    input  logic         cfg_req,
    input  logic         cfg_write,
    input  logic [11:0]  cfg_addr,
    input  logic [31:0]  cfg_wdata,
    output logic         cfg_ack,
    output logic [31:0]  cfg_rdata,

    // Resets
    input  logic         rst_core_n,
    input  logic         rst_rx0_n,
    input  logic         rst_rx1_n,
    input  logic         rst_cfg_n,

    // Scan
    input  logic         scan_clk,
    input  logic         scan_mode,
    input  logic         scan_en,
    input  logic [31:0]  scan_in,
    output logic [31:0]  scan_out
);

    // Chains are stitched after placement
    assign scan_out = 32'd0;

    // Domain clocks
    logic clk;
    logic rx0_clk;
    logic rx1_clk;
    logic cfg_root_clk;

    clock_mux u_core_clock_mux (
        .clk_func  (core_clk),
        .clk_test  (scan_clk),
        .test_mode (scan_mode),
        .clk_out   (clk)
    );

    clock_mux u_rx0_clock_mux (
        .clk_func  (rx_fwd_clk0),
        .clk_test  (scan_clk),
        .test_mode (scan_mode),
        .clk_out   (rx0_clk)
    );

    clock_mux u_rx1_clock_mux (
        .clk_func  (rx_fwd_clk1),
        .clk_test  (scan_clk),
        .test_mode (scan_mode),
        .clk_out   (rx1_clk)
    );

    clock_mux u_cfg_clock_mux (
        .clk_func  (cfg_clk),
        .clk_test  (scan_clk),
        .test_mode (scan_mode),
        .clk_out   (cfg_root_clk)
    );

    // Domain resets. Either receive reset, or the core reset, resets the whole receive link.
    logic rst;
    logic rx0_rst;
    logic rx1_rst;
    logic link_rst;
    logic link_hold;
    logic cfg_rst;
    logic cfg_core_rst;
    logic link_reset_n;

    assign link_reset_n = rst_core_n & rst_rx0_n & rst_rx1_n;

    reset_sync u_core_reset (
        .clk       (clk),
        .rst_in_n  (rst_core_n),
        .test_mode (scan_mode),
        .rst       (rst)
    );

    reset_sync u_rx0_reset (
        .clk       (rx0_clk),
        .rst_in_n  (link_reset_n),
        .test_mode (scan_mode),
        .rst       (rx0_rst)
    );

    reset_sync u_rx1_reset (
        .clk       (rx1_clk),
        .rst_in_n  (link_reset_n),
        .test_mode (scan_mode),
        .rst       (rx1_rst)
    );

    reset_sync u_link_reset (
        .clk       (clk),
        .rst_in_n  (link_reset_n),
        .test_mode (scan_mode),
        .rst       (link_rst)
    );

    // Take the link reset into kept state at one edge
    // The link reset clears the receive pipeline from its asynchronous assertion. Logic whose
    // registers the link reset leaves as they are (snoop release, tracker, credits, the held
    // write) reads this copy instead, whose assertion is synchronized to the core clock, so that
    // a reset asserted at any point of a cycle reaches all of those registers at the same edge.
    sync_2ff u_link_hold (
        .clk (clk),
        .rst (1'b0),
        .d   (link_rst),
        .q   (link_hold)
    );

    reset_sync u_cfg_reset (
        .clk       (cfg_root_clk),
        .rst_in_n  (rst_cfg_n),
        .test_mode (scan_mode),
        .rst       (cfg_rst)
    );

    reset_sync u_cfg_core_reset (
        .clk       (clk),
        .rst_in_n  (rst_cfg_n),
        .test_mode (scan_mode),
        .rst       (cfg_core_rst)
    );

    // Receive capture
    logic         rx0_half_valid;
    logic [159:0] rx0_half_word;
    logic         rx1_half_valid;
    logic [159:0] rx1_half_word;

    rx_lane_capture u_rx0 (
        .clk        (rx0_clk),
        .rst        (rx0_rst),
        .lane_valid (rx0_valid),
        .lane_data  (rx0_data),
        .half_valid (rx0_half_valid),
        .half_word  (rx0_half_word)
    );

    rx_lane_capture u_rx1 (
        .clk        (rx1_clk),
        .rst        (rx1_rst),
        .lane_valid (rx1_valid),
        .lane_data  (rx1_data),
        .half_valid (rx1_half_valid),
        .half_word  (rx1_half_word)
    );

    // Clock crossing
    logic         fifo0_valid;
    logic [159:0] fifo0_data;
    logic         fifo0_pop;
    logic         fifo1_valid;
    logic [159:0] fifo1_data;
    logic         fifo1_pop;

    rx_cdc_fifo u_rx0_fifo (
        .write_clk   (rx0_clk),
        .write_rst   (rx0_rst),
        .write_valid (rx0_half_valid),
        .write_data  (rx0_half_word),
        .read_clk    (clk),
        .read_rst    (link_rst),
        .read_pop    (fifo0_pop),
        .read_valid  (fifo0_valid),
        .read_data   (fifo0_data)
    );

    rx_cdc_fifo u_rx1_fifo (
        .write_clk   (rx1_clk),
        .write_rst   (rx1_rst),
        .write_valid (rx1_half_valid),
        .write_data  (rx1_half_word),
        .read_clk    (clk),
        .read_rst    (link_rst),
        .read_pop    (fifo1_pop),
        .read_valid  (fifo1_valid),
        .read_data   (fifo1_data)
    );

    // Receive word
    logic         word_valid;
    logic [63:0]  word_hdr;
    logic [255:0] word_data;

    rx_align u_align (
        .clk        (clk),
        .rst        (link_rst),
        .valid0     (fifo0_valid),
        .data0      (fifo0_data),
        .pop0       (fifo0_pop),
        .valid1     (fifo1_valid),
        .data1      (fifo1_data),
        .pop1       (fifo1_pop),
        .word_valid (word_valid),
        .word_hdr   (word_hdr),
        .word_data  (word_data)
    );

    // Configuration
    logic [WINDOWS-1:0]       win_enable;
    logic [WINDOWS-1:0][27:0] win_base;
    logic [WINDOWS-1:0][27:0] win_limit;
    logic [WINDOWS-1:0][41:0] win_mask0;
    logic [WINDOWS-1:0][41:0] win_mask1;
    logic [WINDOWS-1:0][3:0]  win_target;
    logic [7:0]               range_enable;
    logic [7:0][27:0]         range_base;
    logic [7:0][27:0]         range_limit;
    logic [7:0][41:0]         range_mask0;
    logic [7:0][41:0]         range_mask1;
    logic [7:0][3:0]          range_target;
    logic                     ctrl_enable;
    logic                     decode_change;

    // Decode outputs
    logic         hdr_received;
    logic         write_received;
    logic         hdr_dropped;
    logic         write_dropped;
    logic         req_valid;
    logic         req_write;
    logic [41:0]  req_addr;
    logic [2:0]   req_opcode;
    logic [11:0]  req_tag;
    logic [1:0]   req_port;
    logic         wd_valid;
    logic         wd_beat;
    logic [1:0]   wd_port;
    logic [255:0] wd_data;
    logic         rsp_valid;
    logic [3:0]   rsp_entry;
    logic [1:0]   rsp_result;
    logic         miss_event;
    logic [41:0]  miss_addr;
    logic [11:0]  miss_tag;
    logic         protocol_error;

    request_decode #(.WINDOWS(WINDOWS)) u_decode (
        .clk            (clk),
        .rst            (rst),
        .link_hold      (link_hold),
        .word_valid     (word_valid),
        .word_hdr       (word_hdr),
        .word_data      (word_data),
        .win_enable     (win_enable),
        .win_base       (win_base),
        .win_limit      (win_limit),
        .win_mask0      (win_mask0),
        .win_mask1      (win_mask1),
        .win_target     (win_target),
        .range_enable   (range_enable),
        .range_base     (range_base),
        .range_limit    (range_limit),
        .range_mask0    (range_mask0),
        .range_mask1    (range_mask1),
        .range_target   (range_target),
        .hdr_received   (hdr_received),
        .write_received (write_received),
        .hdr_dropped    (hdr_dropped),
        .write_dropped  (write_dropped),
        .req_valid      (req_valid),
        .req_write      (req_write),
        .req_addr       (req_addr),
        .req_opcode     (req_opcode),
        .req_tag        (req_tag),
        .req_port       (req_port),
        .wd_valid       (wd_valid),
        .wd_beat        (wd_beat),
        .wd_port        (wd_port),
        .wd_data        (wd_data),
        .rsp_valid      (rsp_valid),
        .rsp_entry      (rsp_entry),
        .rsp_result     (rsp_result),
        .miss_event     (miss_event),
        .miss_addr      (miss_addr),
        .miss_tag       (miss_tag),
        .protocol_error (protocol_error)
    );

    // Port queue state
    logic [3:0]        queue_room;
    logic [3:0][7:0]   queue_count;
    logic [3:0]        request_issued;
    logic [3:0]        rule3_stall;
    logic [3:0]        match_a;
    logic [3:0]        match_b;
    logic [3:0]        slot_taken;
    logic [3:0][6:0]   free_slots_next;
    logic [3:0][3:0]   response_head_entry;
    logic [3:0]        response_stage_need;
    logic [3:0]        response_stage_grant;
    logic [63:0]       response_header;
    logic [3:0]        response_issued;
    logic [3:0][3:0]   response_issued_entry;

    // Dispatch
    logic [3:0]        alloc_valid;
    logic [11:0]       alloc_hash;
    logic [3:0]        transport_valid;
    logic [29:0]       transport_upper;
    logic [11:0]       transport_hash;
    logic [2:0]        transport_opcode;
    logic [11:0]       transport_tag;
    logic [11:0]       rule4_hash;
    logic              dispatch_check_match;
    logic [3:0]        dispatch_response_match;
    logic [5:0]        dispatch_count;
    logic [3:0][5:0]   dispatch_port_count;
    logic              dispatch_leave;

    // Ordering
    logic [3:0]        snoop_valid;
    logic [3:0][41:0]  snoop_addr;
    logic [3:0][2:0]   snoop_opcode;
    logic [3:0][11:0]  snoop_tag;
    logic [3:0]        snoop_pop;
    logic [11:0]       check_hash;
    logic              response_check;
    logic [11:0]       response_hash;
    logic              response_push;
    logic [1:0]        response_push_port;
    logic [3:0]        response_push_entry;
    logic [15:0]       response_clear;
    logic [15:0]       tracker_valid;
    logic [15:0][41:0] tracker_line;
    logic [15:0]       tracker_new;
    logic [1:0]        tracker_new_port;
    logic [3:0][15:0]  tracker_older1;
    logic [3:0][15:0]  tracker_older2;
    logic              frame_valid;
    logic [79:0]       frame;
    logic              stale_response;
    logic [4:0]        tracker_used;
    logic [2:0]        header_credits;
    logic [2:0]        line_credits;

    dispatch u_dispatch (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (scan_en),
        .req_valid        (req_valid),
        .req_write        (req_write),
        .req_addr         (req_addr),
        .req_opcode       (req_opcode),
        .req_tag          (req_tag),
        .req_port         (req_port),
        .decode_change    (decode_change),
        .queue_room       (queue_room),
        .queue_count      (queue_count),
        .request_issued   (request_issued),
        .alloc_valid      (alloc_valid),
        .alloc_hash       (alloc_hash),
        .transport_valid  (transport_valid),
        .transport_upper  (transport_upper),
        .transport_hash   (transport_hash),
        .transport_opcode (transport_opcode),
        .transport_tag    (transport_tag),
        .rule4_hash       (rule4_hash),
        .rule4_match      (match_a),
        .rule4_busy       (response_check),
        .check_hash       (check_hash),
        .check_match      (dispatch_check_match),
        .response_hash    (response_hash),
        .response_match   (dispatch_response_match),
        .count            (dispatch_count),
        .port_count       (dispatch_port_count),
        .leave            (dispatch_leave)
    );

    // Root-port channel 0
    port_channel #(.PORT(2'd0)) u_port0 (
        .clk                   (clk),
        .rst                   (rst),
        .scan_en               (scan_en),
        .alloc_valid           (alloc_valid[0]),
        .alloc_hash            (alloc_hash),
        .queue_room            (queue_room[0]),
        .queue_count           (queue_count[0]),
        .request_issued        (request_issued[0]),
        .rule3_stall           (rule3_stall[0]),
        .transport_valid       (transport_valid[0]),
        .transport_upper       (transport_upper),
        .transport_hash        (transport_hash),
        .transport_opcode      (transport_opcode),
        .transport_tag         (transport_tag),
        .rule4_hash            (rule4_hash),
        .response_check        (response_check),
        .response_hash         (response_hash),
        .match_a               (match_a[0]),
        .check_hash            (check_hash),
        .match_b               (match_b[0]),
        .wd_valid              (wd_valid),
        .wd_beat               (wd_beat),
        .wd_port               (wd_port),
        .wd_data               (wd_data),
        .slot_taken            (slot_taken[0]),
        .free_slots_next       (free_slots_next[0]),
        .response_push         (response_push),
        .response_push_port    (response_push_port),
        .response_push_entry   (response_push_entry),
        .response_head_entry   (response_head_entry[0]),
        .response_stage_need   (response_stage_need[0]),
        .response_stage_grant  (response_stage_grant[0]),
        .response_header       (response_header),
        .response_clear        (response_clear),
        .response_issued       (response_issued[0]),
        .response_issued_entry (response_issued_entry[0]),
        .tracker_valid         (tracker_valid),
        .tracker_line          (tracker_line),
        .tracker_new           (tracker_new),
        .tracker_new_port      (tracker_new_port),
        .snoop_heads           (snoop_addr),
        .tracker_older1        (tracker_older1[0]),
        .tracker_older2        (tracker_older2[0]),
        .rp_hdr_valid          (rp0_hdr_valid),
        .rp_hdr                (rp0_hdr),
        .rp_data_valid         (rp0_data_valid),
        .rp_data               (rp0_data),
        .rp_hdr_credit         (rp0_hdr_credit),
        .rp_data_credit        (rp0_data_credit)
    );

    snoop_ingress u_snoop0 (
        .clk           (clk),
        .rst           (rst),
        .rp_snp_valid  (rp0_snp_valid),
        .rp_snp        (rp0_snp),
        .rp_snp_credit (rp0_snp_credit),
        .head_valid    (snoop_valid[0]),
        .head_addr     (snoop_addr[0]),
        .head_opcode   (snoop_opcode[0]),
        .head_tag      (snoop_tag[0]),
        .pop           (snoop_pop[0])
    );

    // Root-port channel 1
    port_channel #(.PORT(2'd1)) u_port1 (
        .clk                   (clk),
        .rst                   (rst),
        .scan_en               (scan_en),
        .alloc_valid           (alloc_valid[1]),
        .alloc_hash            (alloc_hash),
        .queue_room            (queue_room[1]),
        .queue_count           (queue_count[1]),
        .request_issued        (request_issued[1]),
        .rule3_stall           (rule3_stall[1]),
        .transport_valid       (transport_valid[1]),
        .transport_upper       (transport_upper),
        .transport_hash        (transport_hash),
        .transport_opcode      (transport_opcode),
        .transport_tag         (transport_tag),
        .rule4_hash            (rule4_hash),
        .response_check        (response_check),
        .response_hash         (response_hash),
        .match_a               (match_a[1]),
        .check_hash            (check_hash),
        .match_b               (match_b[1]),
        .wd_valid              (wd_valid),
        .wd_beat               (wd_beat),
        .wd_port               (wd_port),
        .wd_data               (wd_data),
        .slot_taken            (slot_taken[1]),
        .free_slots_next       (free_slots_next[1]),
        .response_push         (response_push),
        .response_push_port    (response_push_port),
        .response_push_entry   (response_push_entry),
        .response_head_entry   (response_head_entry[1]),
        .response_stage_need   (response_stage_need[1]),
        .response_stage_grant  (response_stage_grant[1]),
        .response_header       (response_header),
        .response_clear        (response_clear),
        .response_issued       (response_issued[1]),
        .response_issued_entry (response_issued_entry[1]),
        .tracker_valid         (tracker_valid),
        .tracker_line          (tracker_line),
        .tracker_new           (tracker_new),
        .tracker_new_port      (tracker_new_port),
        .snoop_heads           (snoop_addr),
        .tracker_older1        (tracker_older1[1]),
        .tracker_older2        (tracker_older2[1]),
        .rp_hdr_valid          (rp1_hdr_valid),
        .rp_hdr                (rp1_hdr),
        .rp_data_valid         (rp1_data_valid),
        .rp_data               (rp1_data),
        .rp_hdr_credit         (rp1_hdr_credit),
        .rp_data_credit        (rp1_data_credit)
    );

    snoop_ingress u_snoop1 (
        .clk           (clk),
        .rst           (rst),
        .rp_snp_valid  (rp1_snp_valid),
        .rp_snp        (rp1_snp),
        .rp_snp_credit (rp1_snp_credit),
        .head_valid    (snoop_valid[1]),
        .head_addr     (snoop_addr[1]),
        .head_opcode   (snoop_opcode[1]),
        .head_tag      (snoop_tag[1]),
        .pop           (snoop_pop[1])
    );

    // Root-port channel 2
    port_channel #(.PORT(2'd2)) u_port2 (
        .clk                   (clk),
        .rst                   (rst),
        .scan_en               (scan_en),
        .alloc_valid           (alloc_valid[2]),
        .alloc_hash            (alloc_hash),
        .queue_room            (queue_room[2]),
        .queue_count           (queue_count[2]),
        .request_issued        (request_issued[2]),
        .rule3_stall           (rule3_stall[2]),
        .transport_valid       (transport_valid[2]),
        .transport_upper       (transport_upper),
        .transport_hash        (transport_hash),
        .transport_opcode      (transport_opcode),
        .transport_tag         (transport_tag),
        .rule4_hash            (rule4_hash),
        .response_check        (response_check),
        .response_hash         (response_hash),
        .match_a               (match_a[2]),
        .check_hash            (check_hash),
        .match_b               (match_b[2]),
        .wd_valid              (wd_valid),
        .wd_beat               (wd_beat),
        .wd_port               (wd_port),
        .wd_data               (wd_data),
        .slot_taken            (slot_taken[2]),
        .free_slots_next       (free_slots_next[2]),
        .response_push         (response_push),
        .response_push_port    (response_push_port),
        .response_push_entry   (response_push_entry),
        .response_head_entry   (response_head_entry[2]),
        .response_stage_need   (response_stage_need[2]),
        .response_stage_grant  (response_stage_grant[2]),
        .response_header       (response_header),
        .response_clear        (response_clear),
        .response_issued       (response_issued[2]),
        .response_issued_entry (response_issued_entry[2]),
        .tracker_valid         (tracker_valid),
        .tracker_line          (tracker_line),
        .tracker_new           (tracker_new),
        .tracker_new_port      (tracker_new_port),
        .snoop_heads           (snoop_addr),
        .tracker_older1        (tracker_older1[2]),
        .tracker_older2        (tracker_older2[2]),
        .rp_hdr_valid          (rp2_hdr_valid),
        .rp_hdr                (rp2_hdr),
        .rp_data_valid         (rp2_data_valid),
        .rp_data               (rp2_data),
        .rp_hdr_credit         (rp2_hdr_credit),
        .rp_data_credit        (rp2_data_credit)
    );

    snoop_ingress u_snoop2 (
        .clk           (clk),
        .rst           (rst),
        .rp_snp_valid  (rp2_snp_valid),
        .rp_snp        (rp2_snp),
        .rp_snp_credit (rp2_snp_credit),
        .head_valid    (snoop_valid[2]),
        .head_addr     (snoop_addr[2]),
        .head_opcode   (snoop_opcode[2]),
        .head_tag      (snoop_tag[2]),
        .pop           (snoop_pop[2])
    );

    // Root-port channel 3
    port_channel #(.PORT(2'd3)) u_port3 (
        .clk                   (clk),
        .rst                   (rst),
        .scan_en               (scan_en),
        .alloc_valid           (alloc_valid[3]),
        .alloc_hash            (alloc_hash),
        .queue_room            (queue_room[3]),
        .queue_count           (queue_count[3]),
        .request_issued        (request_issued[3]),
        .rule3_stall           (rule3_stall[3]),
        .transport_valid       (transport_valid[3]),
        .transport_upper       (transport_upper),
        .transport_hash        (transport_hash),
        .transport_opcode      (transport_opcode),
        .transport_tag         (transport_tag),
        .rule4_hash            (rule4_hash),
        .response_check        (response_check),
        .response_hash         (response_hash),
        .match_a               (match_a[3]),
        .check_hash            (check_hash),
        .match_b               (match_b[3]),
        .wd_valid              (wd_valid),
        .wd_beat               (wd_beat),
        .wd_port               (wd_port),
        .wd_data               (wd_data),
        .slot_taken            (slot_taken[3]),
        .free_slots_next       (free_slots_next[3]),
        .response_push         (response_push),
        .response_push_port    (response_push_port),
        .response_push_entry   (response_push_entry),
        .response_head_entry   (response_head_entry[3]),
        .response_stage_need   (response_stage_need[3]),
        .response_stage_grant  (response_stage_grant[3]),
        .response_header       (response_header),
        .response_clear        (response_clear),
        .response_issued       (response_issued[3]),
        .response_issued_entry (response_issued_entry[3]),
        .tracker_valid         (tracker_valid),
        .tracker_line          (tracker_line),
        .tracker_new           (tracker_new),
        .tracker_new_port      (tracker_new_port),
        .snoop_heads           (snoop_addr),
        .tracker_older1        (tracker_older1[3]),
        .tracker_older2        (tracker_older2[3]),
        .rp_hdr_valid          (rp3_hdr_valid),
        .rp_hdr                (rp3_hdr),
        .rp_data_valid         (rp3_data_valid),
        .rp_data               (rp3_data),
        .rp_hdr_credit         (rp3_hdr_credit),
        .rp_data_credit        (rp3_data_credit)
    );

    snoop_ingress u_snoop3 (
        .clk           (clk),
        .rst           (rst),
        .rp_snp_valid  (rp3_snp_valid),
        .rp_snp        (rp3_snp),
        .rp_snp_credit (rp3_snp_credit),
        .head_valid    (snoop_valid[3]),
        .head_addr     (snoop_addr[3]),
        .head_opcode   (snoop_opcode[3]),
        .head_tag      (snoop_tag[3]),
        .pop           (snoop_pop[3])
    );

    // Snoop ordering and tracker
    ordering u_ordering (
        .clk                     (clk),
        .rst                     (rst),
        .link_hold               (link_hold),
        .scan_en                 (scan_en),
        .snoop_valid             (snoop_valid),
        .snoop_addr              (snoop_addr),
        .snoop_opcode            (snoop_opcode),
        .snoop_tag               (snoop_tag),
        .snoop_pop               (snoop_pop),
        .check_hash              (check_hash),
        .check_port_match        (match_b),
        .check_dispatch_match    (dispatch_check_match),
        .response_check          (response_check),
        .response_hash           (response_hash),
        .response_port_match     (match_a),
        .response_dispatch_match (dispatch_response_match),
        .queue_count             (queue_count),
        .request_issued          (request_issued),
        .dispatch_count          (dispatch_count),
        .dispatch_port_count     (dispatch_port_count),
        .dispatch_leave          (dispatch_leave),
        .rsp_valid               (rsp_valid),
        .rsp_entry               (rsp_entry),
        .rsp_result              (rsp_result),
        .response_push           (response_push),
        .response_push_port      (response_push_port),
        .response_push_entry     (response_push_entry),
        .response_head_entry     (response_head_entry),
        .response_stage_need     (response_stage_need),
        .response_stage_grant    (response_stage_grant),
        .response_header         (response_header),
        .response_clear          (response_clear),
        .response_issued         (response_issued),
        .response_issued_entry   (response_issued_entry),
        .tracker_valid           (tracker_valid),
        .tracker_line            (tracker_line),
        .tracker_new             (tracker_new),
        .tracker_new_port        (tracker_new_port),
        .tracker_older1          (tracker_older1),
        .tracker_older2          (tracker_older2),
        .header_credits          (header_credits),
        .line_credits            (line_credits),
        .frame_valid             (frame_valid),
        .frame                   (frame),
        .stale_response          (stale_response),
        .tracker_used            (tracker_used)
    );

    // Upstream credits
    credit_return u_credit (
        .clk             (clk),
        .rst             (rst),
        .link_hold       (link_hold),
        .enable          (ctrl_enable),
        .hdr_received    (hdr_received),
        .write_received  (write_received),
        .hdr_dropped     (hdr_dropped),
        .write_dropped   (write_dropped),
        .req_valid       (req_valid),
        .dispatch_count  (dispatch_count),
        .slot_taken      (slot_taken),
        .free_slots_next (free_slots_next),
        .header_credits  (header_credits),
        .line_credits    (line_credits)
    );

    // Transmit lanes
    tx_lane_launch u_tx (
        .clk         (clk),
        .rst         (rst),
        .frame_valid (frame_valid),
        .frame       (frame),
        .tx_valid    (tx_valid),
        .tx_data     (tx_data),
        .tx_fwd_clk  (tx_fwd_clk)
    );

    // Control port
    cfg_port #(.WINDOWS(WINDOWS)) u_cfg (
        .cfg_clk        (cfg_root_clk),
        .cfg_rst        (cfg_rst),
        .clk            (clk),
        .rst            (rst),
        .cfg_core_rst   (cfg_core_rst),
        .scan_en        (scan_en),
        .cfg_req        (cfg_req),
        .cfg_write      (cfg_write),
        .cfg_addr       (cfg_addr),
        .cfg_wdata      (cfg_wdata),
        .cfg_ack        (cfg_ack),
        .cfg_rdata      (cfg_rdata),
        .win_enable     (win_enable),
        .win_base       (win_base),
        .win_limit      (win_limit),
        .win_mask0      (win_mask0),
        .win_mask1      (win_mask1),
        .win_target     (win_target),
        .range_enable   (range_enable),
        .range_base     (range_base),
        .range_limit    (range_limit),
        .range_mask0    (range_mask0),
        .range_mask1    (range_mask1),
        .range_target   (range_target),
        .ctrl_enable    (ctrl_enable),
        .decode_change  (decode_change),
        .miss_event     (miss_event),
        .miss_addr      (miss_addr),
        .miss_tag       (miss_tag),
        .protocol_error (protocol_error),
        .stale_response (stale_response),
        .tracker_used   (tracker_used),
        .stall_snoop    (|rule3_stall),
        .link_in_reset  (link_hold)
    );

endmodule
