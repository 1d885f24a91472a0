// Request decode pipeline

module request_decode #(
    parameter int WINDOWS = 4
) (
    input  logic                     clk,
    input  logic                     rst,
    input  logic                     link_hold,
    input  logic                     word_valid,
    input  logic [63:0]              word_hdr,
    input  logic [255:0]             word_data,
    input  logic [WINDOWS-1:0]       win_enable,
    input  logic [WINDOWS-1:0][27:0] win_base,
    input  logic [WINDOWS-1:0][27:0] win_limit,
    input  logic [WINDOWS-1:0][41:0] win_mask0,
    input  logic [WINDOWS-1:0][41:0] win_mask1,
    input  logic [WINDOWS-1:0][3:0]  win_target,
    input  logic [7:0]               range_enable,
    input  logic [7:0][27:0]         range_base,
    input  logic [7:0][27:0]         range_limit,
    input  logic [7:0][41:0]         range_mask0,
    input  logic [7:0][41:0]         range_mask1,
    input  logic [7:0][3:0]          range_target,
    output logic                     hdr_received,
    output logic                     write_received,
    output logic                     hdr_dropped,
    output logic                     write_dropped,
    output logic                     req_valid,
    output logic                     req_write,
    output logic [41:0]              req_addr,
    output logic [2:0]               req_opcode,
    output logic [11:0]              req_tag,
    output logic [1:0]               req_port,
    output logic                     wd_valid,
    output logic                     wd_beat,
    output logic [1:0]               wd_port,
    output logic [255:0]             wd_data,
    output logic                     rsp_valid,
    output logic [3:0]               rsp_entry,
    output logic [1:0]               rsp_result,
    output logic                     miss_event,
    output logic [41:0]              miss_addr,
    output logic [11:0]              miss_tag,
    output logic                     protocol_error
);

    localparam logic [2:0] OPCODE_NONE = 3'd0;
    localparam logic [2:0] OPCODE_READ = 3'd1;
    localparam logic [2:0] OPCODE_WRITE = 3'd2;

    // Header fields
    logic [41:0] word_addr;
    logic [2:0]  word_opcode;
    logic [11:0] word_tag;
    logic        word_is_read;
    logic        word_is_write;
    logic        word_is_reserved;

    // Stage 1
    logic         expect_high;
    logic         stage_valid;
    logic         stage_read;
    logic         stage_write_header;
    logic         stage_high_half;
    logic         stage_reserved;
    logic         stage_pair_error;
    logic [41:0]  stage_addr;
    logic [11:0]  stage_tag;
    logic [255:0] stage_data;
    logic         stage_rsp_valid;
    logic [3:0]   stage_rsp_entry;
    logic [1:0]   stage_rsp_result;

    // Stage 2 decode results
    logic       window_hit;
    logic       window_bridge;
    logic [1:0] range_hit;
    logic [1:0] range_port;
    logic       decode_miss;
    logic [1:0] decode_port;

    // Held write waiting for its high half
    logic        held_valid;
    logic        held_miss;
    logic [1:0]  held_port;
    logic [41:0] held_addr;
    logic [11:0] held_tag;
    logic        link_cut;

    // Read deferred behind a completing write
    logic        skid_valid;
    logic [41:0] skid_addr;
    logic [11:0] skid_tag;
    logic [1:0]  skid_port;

    logic        write_ready;
    logic        read_ready;
    logic        beat0_ready;
    logic        drop_miss;
    logic        drop_protocol;
    logic        drop_cut;

    assign word_addr = word_hdr[41:0];
    assign word_opcode = word_hdr[44:42];
    assign word_tag = word_hdr[56:45];
    assign word_is_read = word_opcode == OPCODE_READ;
    assign word_is_write = word_opcode == OPCODE_WRITE;
    assign word_is_reserved = (word_opcode != OPCODE_NONE) & ~word_is_read & ~word_is_write;

    // Classify the header and pair a write with the next word
    always_ff @(posedge clk) begin
        if (rst) begin
            expect_high <= 1'b0;
            stage_valid <= 1'b0;
            stage_read <= 1'b0;
            stage_write_header <= 1'b0;
            stage_high_half <= 1'b0;
            stage_reserved <= 1'b0;
            stage_pair_error <= 1'b0;
            stage_rsp_valid <= 1'b0;
            hdr_received <= 1'b0;
            write_received <= 1'b0;
        end else begin
            stage_valid <= word_valid;
            stage_read <= word_valid & word_is_read;
            stage_write_header <= word_valid & word_is_write & ~expect_high;
            stage_high_half <= word_valid & expect_high;
            stage_reserved <= word_valid & word_is_reserved;
            stage_pair_error <= word_valid & word_is_write & expect_high;
            stage_rsp_valid <= word_valid & word_hdr[57];
            hdr_received <= word_valid & (word_opcode != OPCODE_NONE);
            write_received <= word_valid & word_is_write;
            if (word_valid) begin
                expect_high <= word_is_write & ~expect_high;
            end else if (link_cut) begin
                expect_high <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        stage_addr <= word_addr;
        stage_tag <= word_tag;
        stage_data <= word_data;
        stage_rsp_entry <= word_hdr[61:58];
        stage_rsp_result <= word_hdr[63:62];
    end

    // Windows and both bridges' ranges in parallel
    window_decode #(.WINDOWS(WINDOWS)) u_window_decode (
        .clk          (clk),
        .address      (word_addr),
        .entry_enable (win_enable),
        .entry_base   (win_base),
        .entry_limit  (win_limit),
        .entry_mask0  (win_mask0),
        .entry_mask1  (win_mask1),
        .entry_target (win_target),
        .hit          (window_hit),
        .target       (window_bridge)
    );

    for (genvar b = 0; b < 2; b++) begin : u_bridge
        bridge_decode u_bridge_decode (
            .clk          (clk),
            .address      (word_addr),
            .range_enable (range_enable[4*b +: 4]),
            .range_base   (range_base[4*b +: 4]),
            .range_limit  (range_limit[4*b +: 4]),
            .range_mask0  (range_mask0[4*b +: 4]),
            .range_mask1  (range_mask1[4*b +: 4]),
            .range_target (range_target[4*b +: 4]),
            .hit          (range_hit[b]),
            .port_select  (range_port[b])
        );
    end

    // Select the bridge, then its root port
    assign decode_miss = ~window_hit | ~range_hit[window_bridge];
    assign decode_port = {window_bridge, range_port[window_bridge]};

    // Complete a write with its high half, unless its header missed
    assign write_ready = stage_high_half & held_valid & ~held_miss;
    assign read_ready = stage_read & ~decode_miss;
    assign beat0_ready = stage_write_header & ~decode_miss;

    // Drop a waiting write once the link reset has emptied the receive pipeline
    assign link_cut = link_hold & held_valid & ~word_valid & ~stage_valid;

    assign drop_miss = (stage_read | stage_write_header) & decode_miss;
    assign drop_protocol = stage_reserved | stage_pair_error;
    assign drop_cut = link_cut & ~held_miss;

    always_ff @(posedge clk) begin
        if (rst) begin
            held_valid <= 1'b0;
        end else if (stage_write_header) begin
            held_valid <= 1'b1;
        end else if (stage_high_half | link_cut) begin
            held_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (stage_write_header) begin
            held_miss <= decode_miss;
            held_port <= decode_port;
            held_addr <= stage_addr;
            held_tag <= stage_tag;
        end
    end

    // Keep arrival order with a deferred read first, then a completing write, then this word's read
    always_ff @(posedge clk) begin
        if (rst) begin
            req_valid <= 1'b0;
        end else begin
            req_valid <= skid_valid | write_ready | read_ready;
        end
    end

    always_ff @(posedge clk) begin
        if (skid_valid) begin
            req_write <= 1'b0;
            req_opcode <= OPCODE_READ;
            req_addr <= skid_addr;
            req_tag <= skid_tag;
            req_port <= skid_port;
        end else if (write_ready) begin
            req_write <= 1'b1;
            req_opcode <= OPCODE_WRITE;
            req_addr <= held_addr;
            req_tag <= held_tag;
            req_port <= held_port;
        end else begin
            req_write <= 1'b0;
            req_opcode <= OPCODE_READ;
            req_addr <= stage_addr;
            req_tag <= stage_tag;
            req_port <= decode_port;
        end
    end

    // Only a read can follow a completing write in one word, so one entry is enough
    always_ff @(posedge clk) begin
        if (rst) begin
            skid_valid <= 1'b0;
        end else begin
            skid_valid <= (skid_valid | write_ready) & read_ready;
        end
    end

    always_ff @(posedge clk) begin
        skid_addr <= stage_addr;
        skid_tag <= stage_tag;
        skid_port <= decode_port;
    end

    // Write data beats
    always_ff @(posedge clk) begin
        if (rst) begin
            wd_valid <= 1'b0;
        end else begin
            wd_valid <= write_ready | beat0_ready;
        end
    end

    always_ff @(posedge clk) begin
        wd_beat <= stage_high_half;
        wd_port <= stage_high_half ? held_port : decode_port;
        wd_data <= stage_data;
    end

    // Send a response with its own word. A read that this word defers behind a completing write
    // enters dispatch a cycle later, so it counts as received after the response and only waits longer.
    always_ff @(posedge clk) begin
        if (rst) begin
            rsp_valid <= 1'b0;
        end else begin
            rsp_valid <= stage_rsp_valid;
        end
    end

    always_ff @(posedge clk) begin
        rsp_entry <= stage_rsp_entry;
        rsp_result <= stage_rsp_result;
    end

    // Credit returns and error events
    always_ff @(posedge clk) begin
        if (rst) begin
            hdr_dropped <= 1'b0;
            write_dropped <= 1'b0;
            miss_event <= 1'b0;
            protocol_error <= 1'b0;
        end else begin
            hdr_dropped <= drop_miss | drop_protocol | drop_cut;
            write_dropped <= (stage_write_header & decode_miss) | stage_pair_error | drop_cut;
            miss_event <= drop_miss;
            protocol_error <= drop_protocol;
        end
    end

    always_ff @(posedge clk) begin
        if (drop_miss) begin
            miss_addr <= stage_addr;
            miss_tag <= stage_tag;
        end
    end

endmodule
