// Control port and register file

module cfg_port #(
    parameter int WINDOWS = 4
) (
    input  logic                     cfg_clk,
    input  logic                     cfg_rst,
    input  logic                     clk,
    input  logic                     rst,
    input  logic                     cfg_core_rst,
    input  logic                     scan_en,
    input  logic                     cfg_req,
    input  logic                     cfg_write,
    input  logic [11:0]              cfg_addr,
    input  logic [31:0]              cfg_wdata,
    output logic                     cfg_ack,
    output logic [31:0]              cfg_rdata,
    output logic [WINDOWS-1:0]       win_enable,
    output logic [WINDOWS-1:0][27:0] win_base,
    output logic [WINDOWS-1:0][27:0] win_limit,
    output logic [WINDOWS-1:0][41:0] win_mask0,
    output logic [WINDOWS-1:0][41:0] win_mask1,
    output logic [WINDOWS-1:0][3:0]  win_target,
    output logic [7:0]               range_enable,
    output logic [7:0][27:0]         range_base,
    output logic [7:0][27:0]         range_limit,
    output logic [7:0][41:0]         range_mask0,
    output logic [7:0][41:0]         range_mask1,
    output logic [7:0][3:0]          range_target,
    output logic                     ctrl_enable,
    output logic                     decode_change,
    input  logic                     miss_event,
    input  logic [41:0]              miss_addr,
    input  logic [11:0]              miss_tag,
    input  logic                     protocol_error,
    input  logic                     stale_response,
    input  logic [4:0]               tracker_used,
    input  logic                     stall_snoop,
    input  logic                     link_in_reset
);

    localparam int ENTRIES = WINDOWS + 8;
    // ID: "XD", the number of windows built, the base revision and the metal revision. The base
    // revision is a constant of the logic and steps with each new base. The metal revision comes
    // from tie cells beside the read data registers (metal_revision), so that a metal-only change
    // can step it; each base's first metal revision is 0.
    localparam logic [3:0] BASE_REVISION = 4'd2;
    localparam logic [3:0] METAL_REVISION = 4'd0;
    localparam logic [23:0] ID_HIGH = 24'h58_4400 + 24'(WINDOWS);

    logic [3:0] metal_revision_value;

    // Register offsets inside a window or range
    localparam logic [2:0] OFFSET_BASE = 3'd0;
    localparam logic [2:0] OFFSET_LIMIT = 3'd1;
    localparam logic [2:0] OFFSET_MASK0_LO = 3'd2;
    localparam logic [2:0] OFFSET_MASK0_HI = 3'd3;
    localparam logic [2:0] OFFSET_MASK1_LO = 3'd4;
    localparam logic [2:0] OFFSET_MASK1_HI = 3'd5;
    localparam logic [2:0] OFFSET_TARGET = 3'd6;

    // Control port side
    logic        request_hold;
    logic        write_hold;
    logic [11:0] address_hold;
    logic [31:0] wdata_hold;
    logic        ack_sync;

    // Core side
    logic        core_ready;
    logic        request_sync;
    logic        request_seen;
    logic        access_start;
    logic        access_pending;
    logic        access_write;
    logic [11:0] access_address;
    logic [31:0] access_wdata;
    logic        write_strobe;
    logic        ack_core;
    logic [31:0] rdata_core;
    logic [31:0] read_value;

    // Register file
    logic [ENTRIES-1:0]       entry_select;
    logic [ENTRIES-1:0][27:0] entry_base;
    logic [ENTRIES-1:0][27:0] entry_limit;
    logic [ENTRIES-1:0][31:0] entry_mask0_lo;
    logic [ENTRIES-1:0][9:0]  entry_mask0_hi;
    logic [ENTRIES-1:0][31:0] entry_mask1_lo;
    logic [ENTRIES-1:0][9:0]  entry_mask1_hi;
    logic [ENTRIES-1:0][4:0]  entry_target;
    logic [ENTRIES-1:0]       entry_read_hit;
    logic [ENTRIES-1:0][31:0] entry_read_value;

    logic        control_clk;
    logic        miss_clk;
    logic        control_enable;
    logic        miss_first;
    logic        miss_counted;
    logic        miss_capture;
    logic [15:0] miss_count;
    logic [31:0] miss_address_lo;
    logic [9:0]  miss_address_hi;
    logic [11:0] miss_tag_capture;
    logic [15:0] protocol_count;
    logic [15:0] stale_count;
    logic        clear_miss;
    logic        clear_protocol;
    logic        clear_stale;
    logic [15:0] stall_count;
    logic        clear_stall;
    logic        decode_write;

    // Register the master's signals
    always_ff @(posedge cfg_clk) begin
        if (cfg_rst) begin
            request_hold <= 1'b0;
        end else begin
            request_hold <= cfg_req;
        end
    end

    always_ff @(posedge cfg_clk) begin
        write_hold <= cfg_write;
        address_hold <= cfg_addr;
        wdata_hold <= cfg_wdata;
    end

    // Return the acknowledge with its read data
    sync_2ff u_ack_sync (
        .clk (cfg_clk),
        .rst (cfg_rst),
        .d   (ack_core),
        .q   (ack_sync)
    );

    always_ff @(posedge cfg_clk) begin
        if (cfg_rst) begin
            cfg_ack <= 1'b0;
            cfg_rdata <= '0;
        end else begin
            cfg_ack <= ack_sync;
            if (ack_sync & ~cfg_ack) begin
                cfg_rdata <= rdata_core;
            end
        end
    end

    // Detect a new request in the core domain
    sync_2ff u_request_sync (
        .clk (clk),
        .rst (cfg_core_rst),
        .d   (request_hold),
        .q   (request_sync)
    );

    // Start an access only while the core is out of reset
    // Take the gate from a synchronized copy of rst, because rst is asserted asynchronously. Gated
    // by rst itself, request_seen could take an access as started while access_pending misses it,
    // and the access would never be carried out.
    sync_2ff u_core_ready_sync (
        .clk (clk),
        .rst (cfg_core_rst),
        .d   (~rst),
        .q   (core_ready)
    );

    assign access_start = request_sync & ~request_seen & core_ready;

    // The master holds write, address and data stable while the request is high, so they
    // are sampled once the synchronized request has risen.
    always_ff @(posedge clk) begin
        if (cfg_core_rst) begin
            request_seen <= 1'b0;
            access_pending <= 1'b0;
            access_write <= 1'b0;
            access_address <= '0;
            access_wdata <= '0;
        end else begin
            request_seen <= request_sync & (request_seen | access_start);
            access_pending <= access_start;
            if (access_start) begin
                access_write <= write_hold;
                access_address <= address_hold;
                access_wdata <= wdata_hold;
            end
        end
    end

    assign write_strobe = access_pending & access_write;

    // Hold the acknowledge until the request drops
    always_ff @(posedge clk) begin
        if (cfg_core_rst) begin
            ack_core <= 1'b0;
            rdata_core <= '0;
        end else begin
            if (access_pending) begin
                ack_core <= 1'b1;
                rdata_core <= access_write ? 32'd0 : read_value;
            end else if (~request_sync) begin
                ack_core <= 1'b0;
            end
        end
    end

    // Decode windows and ranges
    for (genvar e = 0; e < ENTRIES; e++) begin : u_entry
        logic [6:0]  write_hit;
        logic [6:0]  bank_clk;
        logic [27:0] base;
        logic [27:0] limit;
        logic [31:0] mask0_lo;
        logic [9:0]  mask0_hi;
        logic [31:0] mask1_lo;
        logic [9:0]  mask1_hi;
        logic [4:0]  target;

        if (e < WINDOWS) begin : g_window
            assign entry_select[e] = (access_address[11:8] == 4'h1) & (access_address[7:3] == 5'(e));
        end else begin : g_range
            assign entry_select[e] = (access_address[11:6] == 6'b001000) & (access_address[5:3] == 3'(e - WINDOWS));
        end

        // Gate one clock per register
        for (genvar k = 0; k < 7; k++) begin : u_register
            assign write_hit[k] = write_strobe & entry_select[e] & (access_address[2:0] == 3'(k));

            clock_gate u_gate (
                .clk_in      (clk),
                .enable      (rst | write_hit[k]),
                .test_enable (scan_en),
                .clk_out     (bank_clk[k])
            );
        end

        always_ff @(posedge bank_clk[OFFSET_BASE]) begin
            if (rst) begin
                base <= '0;
            end else begin
                base <= access_wdata[27:0];
            end
        end

        always_ff @(posedge bank_clk[OFFSET_LIMIT]) begin
            if (rst) begin
                limit <= '0;
            end else begin
                limit <= access_wdata[27:0];
            end
        end

        always_ff @(posedge bank_clk[OFFSET_MASK0_LO]) begin
            if (rst) begin
                mask0_lo <= '0;
            end else begin
                mask0_lo <= access_wdata;
            end
        end

        always_ff @(posedge bank_clk[OFFSET_MASK0_HI]) begin
            if (rst) begin
                mask0_hi <= '0;
            end else begin
                mask0_hi <= access_wdata[9:0];
            end
        end

        always_ff @(posedge bank_clk[OFFSET_MASK1_LO]) begin
            if (rst) begin
                mask1_lo <= '0;
            end else begin
                mask1_lo <= access_wdata;
            end
        end

        always_ff @(posedge bank_clk[OFFSET_MASK1_HI]) begin
            if (rst) begin
                mask1_hi <= '0;
            end else begin
                mask1_hi <= access_wdata[9:0];
            end
        end

        always_ff @(posedge bank_clk[OFFSET_TARGET]) begin
            if (rst) begin
                target <= '0;
            end else begin
                target <= {access_wdata[7:4], access_wdata[0]};
            end
        end

        assign entry_base[e] = base;
        assign entry_limit[e] = limit;
        assign entry_mask0_lo[e] = mask0_lo;
        assign entry_mask0_hi[e] = mask0_hi;
        assign entry_mask1_lo[e] = mask1_lo;
        assign entry_mask1_hi[e] = mask1_hi;
        assign entry_target[e] = target;

        // Read the selected register of this entry
        assign entry_read_hit[e] = entry_select[e] & (access_address[2:0] != 3'd7);

        always_comb begin
            case (access_address[2:0])
                OFFSET_BASE: entry_read_value[e] = {4'd0, entry_base[e]};
                OFFSET_LIMIT: entry_read_value[e] = {4'd0, entry_limit[e]};
                OFFSET_MASK0_LO: entry_read_value[e] = entry_mask0_lo[e];
                OFFSET_MASK0_HI: entry_read_value[e] = {22'd0, entry_mask0_hi[e]};
                OFFSET_MASK1_LO: entry_read_value[e] = entry_mask1_lo[e];
                OFFSET_MASK1_HI: entry_read_value[e] = {22'd0, entry_mask1_hi[e]};
                OFFSET_TARGET: entry_read_value[e] = {24'd0, entry_target[e][4:1], 3'd0, entry_target[e][0]};
                default: entry_read_value[e] = '0;
            endcase
        end
    end

    // Drive the configuration vectors
    for (genvar w = 0; w < WINDOWS; w++) begin : g_window_out
        assign win_enable[w] = entry_target[w][0];
        assign win_target[w] = entry_target[w][4:1];
        assign win_base[w] = entry_base[w];
        assign win_limit[w] = entry_limit[w];
        assign win_mask0[w] = {entry_mask0_hi[w], entry_mask0_lo[w]};
        assign win_mask1[w] = {entry_mask1_hi[w], entry_mask1_lo[w]};
    end

    for (genvar r = 0; r < 8; r++) begin : g_range_out
        assign range_enable[r] = entry_target[WINDOWS + r][0];
        assign range_target[r] = entry_target[WINDOWS + r][4:1];
        assign range_base[r] = entry_base[WINDOWS + r];
        assign range_limit[r] = entry_limit[WINDOWS + r];
        assign range_mask0[r] = {entry_mask0_hi[WINDOWS + r], entry_mask0_lo[WINDOWS + r]};
        assign range_mask1[r] = {entry_mask1_hi[WINDOWS + r], entry_mask1_lo[WINDOWS + r]};
    end

    // Control register
    clock_gate u_control_gate (
        .clk_in      (clk),
        .enable      (rst | (write_strobe & (access_address == 12'h001))),
        .test_enable (scan_en),
        .clk_out     (control_clk)
    );

    always_ff @(posedge control_clk) begin
        if (rst) begin
            control_enable <= 1'b0;
        end else begin
            control_enable <= access_wdata[0];
        end
    end

    assign ctrl_enable = control_enable;

    // CONTROL.MISS_FIRST
    // The layout builds this register from a spare flop on an ungated core clock leaf. A spare flop
    // has no reset pin, so the reset is a synchronous term of its data input.
    always_ff @(posedge clk) begin
        if (rst) begin
            miss_first <= 1'b0;
        end else if (write_strobe & (access_address == 12'h001)) begin
            miss_first <= access_wdata[1];
        end
    end

    // Flag a change of the decode tables
    assign decode_write = write_strobe & ((access_address[11:8] == 4'h1) | (access_address[11:8] == 4'h2));

    always_ff @(posedge clk) begin
        if (rst) begin
            decode_change <= 1'b0;
        end else begin
            decode_change <= decode_write;
        end
    end

    // A miss was counted in ERR_MISS since reset or the last clearing write
    // The count saturates and never wraps, so the flag equals a count that is not 0. A miss in the
    // cycle of the clearing write is the first of the new count. The layout builds this register
    // from a spare flop, with its reset as a synchronous term like MISS_FIRST.
    always_ff @(posedge clk) begin
        if (rst) begin
            miss_counted <= 1'b0;
        end else if (clear_miss) begin
            miss_counted <= miss_event;
        end else begin
            miss_counted <= miss_counted | miss_event;
        end
    end

    // Capture the last miss, or with MISS_FIRST the first one of the count
    // A miss in the cycle of the clearing write is captured, since it is the first of the new count.
    assign miss_capture = miss_event & (~miss_first | clear_miss | ~miss_counted);

    clock_gate u_miss_gate (
        .clk_in      (clk),
        .enable      (rst | miss_capture),
        .test_enable (scan_en),
        .clk_out     (miss_clk)
    );

    always_ff @(posedge miss_clk) begin
        if (rst) begin
            miss_address_lo <= '0;
            miss_address_hi <= '0;
            miss_tag_capture <= '0;
        end else begin
            miss_address_lo <= miss_addr[31:0];
            miss_address_hi <= miss_addr[41:32];
            miss_tag_capture <= miss_tag;
        end
    end

    // An event in the same cycle as a clearing write is still counted
    assign clear_miss = write_strobe & (access_address == 12'h004);
    assign clear_protocol = write_strobe & (access_address == 12'h007);
    assign clear_stale = write_strobe & (access_address == 12'h008);
    assign clear_stall = write_strobe & (access_address == 12'h009);

    always_ff @(posedge clk) begin
        if (rst) begin
            miss_count <= '0;
            protocol_count <= '0;
            stale_count <= '0;
        end else begin
            if (clear_miss) begin
                miss_count <= {15'd0, miss_event};
            end else if (miss_event & (miss_count != 16'hffff)) begin
                miss_count <= miss_count + 16'd1;
            end
            if (clear_protocol) begin
                protocol_count <= {15'd0, protocol_error};
            end else if (protocol_error & (protocol_count != 16'hffff)) begin
                protocol_count <= protocol_count + 16'd1;
            end
            if (clear_stale) begin
                stale_count <= {15'd0, stale_response};
            end else if (stale_response & (stale_count != 16'hffff)) begin
                stale_count <= stale_count + 16'd1;
            end
        end
    end

    // Count the cycles in which rule 3 held a port queue's head
    // stall_snoop is the OR of the port channels' registered flags, so a stall cycle reaches the
    // count two edges after it happened.
    always_ff @(posedge clk) begin
        if (rst) begin
            stall_count <= '0;
        end else if (clear_stall) begin
            stall_count <= {15'd0, stall_snoop};
        end else if (stall_snoop & (stall_count != 16'hffff)) begin
            stall_count <= stall_count + 16'd1;
        end
    end

    // Metal revision bits of ID
    metal_revision #(.VALUE(METAL_REVISION)) u_metal_revision (
        .value (metal_revision_value)
    );

    // Select the read data
    always_comb begin
        read_value = '0;
        case (access_address)
            12'h000: read_value = {ID_HIGH, BASE_REVISION, metal_revision_value};
            12'h001: read_value = {30'd0, miss_first, control_enable};
            12'h002: read_value = {23'd0, link_in_reset, 3'd0, tracker_used};
            12'h004: read_value = {16'd0, miss_count};
            12'h005: read_value = miss_address_lo;
            12'h006: read_value = {4'd0, miss_tag_capture, 6'd0, miss_address_hi};
            12'h007: read_value = {16'd0, protocol_count};
            12'h008: read_value = {16'd0, stale_count};
            12'h009: read_value = {16'd0, stall_count};
            default: begin
                for (int e = 0; e < ENTRIES; e++) begin
                    if (entry_read_hit[e]) begin
                        read_value = entry_read_value[e];
                    end
                end
            end
        endcase
    end

endmodule
