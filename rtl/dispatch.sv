// Request dispatch queue

module dispatch
    import xdec_pkg::*;
#(
    parameter int DECODE_DEPTH = 2
) (
    input  logic            clk,
    input  logic            rst,
    input  logic            scan_en,

    // Decoded requests
    input  logic            req_valid,
    input  logic            req_write,
    input  logic [41:0]     req_addr,
    input  logic [2:0]      req_opcode,
    input  logic [11:0]     req_tag,
    input  logic [1:0]      req_port,
    input  logic            decode_change,

    // Port queue state
    input  logic [3:0]      queue_room,
    input  logic [3:0][7:0] queue_count,
    input  logic [3:0]      request_issued,

    // Tag allocation in the port queues
    output logic [3:0]      alloc_valid,
    output logic [11:0]     alloc_hash,

    // Transport register
    output logic [3:0]      transport_valid,
    output logic [29:0]     transport_upper,
    output logic [11:0]     transport_hash,
    output logic [2:0]      transport_opcode,
    output logic [11:0]     transport_tag,

    // Cross-queue check of the head
    output logic [11:0]     rule4_hash,
    input  logic [3:0]      rule4_match,
    input  logic            rule4_busy,

    // Pending compares for the ordering unit
    input  logic [11:0]     check_hash,
    output logic            check_match,
    input  logic [11:0]     response_hash,
    output logic [3:0]      response_match,

    // Occupancy
    output logic [5:0]      count,
    output logic [3:0][5:0] port_count,
    output logic            leave
);

    // The head register is one of the 32 entries, so the ring behind it holds 31
    localparam int RING = 31;

    // An entry keeps address bits 41:12 and the line hash, from which the port rebuilds bits 11:0
    typedef struct packed {
        logic [29:0] upper;
        logic [2:0]  opcode;
        logic [11:0] tag;
        logic [1:0]  port;
        logic [11:0] hash;
    } entry_t;

    entry_t incoming;

    assign incoming.upper = req_addr[41:12];
    assign incoming.opcode = req_opcode;
    assign incoming.tag = req_tag;
    assign incoming.port = req_port;
    assign incoming.hash = line_hash(req_addr);

    // Head register and the ring behind it
    logic                head_valid;
    entry_t              head;
    entry_t [RING-1:0]   ring;
    logic [RING-1:0]     ring_valid;
    logic [4:0]          read_pointer;
    logic [4:0]          write_pointer;
    logic [4:0]          ring_count;
    logic                ring_empty;

    assign ring_empty = ring_count == 5'd0;

    // Read the ring through 32 slots. The pointers wrap at 30, and the unused slot 31 reads 0
    // so that the read never falls outside the ring.
    entry_t [31:0] ring_slots;

    assign ring_slots = {entry_t'('0), ring};

    // Stale counts of rule 4
    logic [3:0][7:0] stale;
    logic [3:0]      stale_any;
    logic [1:0]      tail_left;

    for (genvar q = 0; q < 4; q++) begin : u_stale_flag
        assign stale_any[q] = stale[q] != 8'd0;
    end

    function automatic logic others_stale(input logic [3:0] flags, input logic [1:0] port);
        others_stale = |(flags & ~(4'b0001 << port));
    endfunction

    // Rule 4 state of the head
    logic            head_checked;
    logic [3:0][7:0] recorded;
    logic            head_needs_check;
    logic            head_allowed;
    logic            compare_now;

    assign head_needs_check = others_stale(stale_any, head.port);
    assign head_allowed = ~head_needs_check | (head_checked & (recorded == '0));
    assign compare_now = head_valid & head_needs_check & ~head_checked & ~rule4_busy;
    assign rule4_hash = head.hash;

    // Leave decisions
    logic   head_leave;
    logic   bypass;
    logic   ring_write;
    logic   head_load;
    entry_t head_next;

    assign head_leave = head_valid & queue_room[head.port] & head_allowed;
    assign bypass = ~head_valid & req_valid & queue_room[req_port] & ~others_stale(stale_any, req_port);
    assign leave = head_leave | bypass;
    assign ring_write = req_valid & head_valid & ~(head_leave & ring_empty);
    assign head_load = head_leave | (~head_valid & req_valid & ~bypass);
    assign head_next = (head_valid & ~ring_empty) ? ring_slots[read_pointer] : incoming;

    for (genvar q = 0; q < 4; q++) begin : u_alloc
        assign alloc_valid[q] = head_leave ? (head.port == 2'(q)) : (bypass & (req_port == 2'(q)));
    end

    assign alloc_hash = head_leave ? head.hash : incoming.hash;

    // Head register
    logic head_clk;

    clock_gate u_head_gate (
        .clk_in      (clk),
        .enable      (head_load),
        .test_enable (scan_en),
        .clk_out     (head_clk)
    );

    always_ff @(posedge head_clk) begin
        head <= head_next;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            head_valid <= 1'b0;
            head_checked <= 1'b0;
        end else begin
            if (head_load) begin
                head_valid <= (head_valid & ~ring_empty) | req_valid;
            end
            if (head_load) begin
                head_checked <= 1'b0;
            end else if (compare_now) begin
                head_checked <= 1'b1;
            end
        end
    end

    // Record the matching queues' occupancy and count them down
    for (genvar q = 0; q < 4; q++) begin : u_recorded
        always_ff @(posedge clk) begin
            if (rst) begin
                recorded[q] <= 8'd0;
            end else if (compare_now) begin
                recorded[q] <= (rule4_match[q] & stale_any[q] & (head.port != 2'(q))) ? queue_count[q] : 8'd0;
            end else if ((recorded[q] != 8'd0) & request_issued[q]) begin
                recorded[q] <= recorded[q] - 8'd1;
            end
        end
    end

    // Ring entries, each on its own gated clock
    for (genvar i = 0; i < RING; i++) begin : u_ring
        logic   entry_clk;
        logic   entry_write;
        entry_t stored;

        assign entry_write = ring_write & (write_pointer == 5'(i));

        clock_gate u_gate (
            .clk_in      (clk),
            .enable      (entry_write),
            .test_enable (scan_en),
            .clk_out     (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            stored <= incoming;
        end

        assign ring[i] = stored;

        always_ff @(posedge clk) begin
            if (rst) begin
                ring_valid[i] <= 1'b0;
            end else if (entry_write) begin
                ring_valid[i] <= 1'b1;
            end else if (head_leave & ~ring_empty & (read_pointer == 5'(i))) begin
                ring_valid[i] <= 1'b0;
            end
        end
    end

    // Ring pointers
    function automatic logic [4:0] ring_step(input logic [4:0] pointer);
        ring_step = (pointer == 5'(RING - 1)) ? 5'd0 : pointer + 5'd1;
    endfunction

    logic ring_read;

    assign ring_read = head_leave & ~ring_empty;

    always_ff @(posedge clk) begin
        if (rst) begin
            read_pointer <= 5'd0;
            write_pointer <= 5'd0;
            ring_count <= 5'd0;
        end else begin
            if (ring_read) begin
                read_pointer <= ring_step(read_pointer);
            end
            if (ring_write) begin
                write_pointer <= ring_step(write_pointer);
            end
            ring_count <= ring_count + 5'(ring_write) - 5'(ring_read);
        end
    end

    // Occupancy per port
    for (genvar q = 0; q < 4; q++) begin : u_port_count
        logic enter;
        logic depart;

        assign enter = req_valid & ~bypass & (req_port == 2'(q));
        assign depart = head_leave & (head.port == 2'(q));

        always_ff @(posedge clk) begin
            if (rst) begin
                port_count[q] <= 6'd0;
            end else begin
                port_count[q] <= port_count[q] + 6'(enter) - 6'(depart);
            end
        end
    end

    assign count = 6'(head_valid) + 6'(ring_count);

    // Stale counts, set at a decode change and counted down as each port pops.
    // Requests still in decode come out within DECODE_DEPTH cycles, except a write header held for
    // its high half, so the first write after the change is counted too.
    logic write_held;

    always_ff @(posedge clk) begin
        if (rst) begin
            tail_left <= 2'd0;
            write_held <= 1'b0;
        end else begin
            if (decode_change) begin
                tail_left <= 2'(DECODE_DEPTH);
            end else if (tail_left != 2'd0) begin
                tail_left <= tail_left - 2'd1;
            end
            if (decode_change) begin
                write_held <= 1'b1;
            end else if (req_valid & req_write) begin
                write_held <= 1'b0;
            end
        end
    end

    for (genvar q = 0; q < 4; q++) begin : u_stale
        logic incoming_here;
        logic incoming_stale;

        assign incoming_here = req_valid & (req_port == 2'(q));
        assign incoming_stale = incoming_here & ((tail_left != 2'd0) | (write_held & req_write));

        always_ff @(posedge clk) begin
            if (rst) begin
                stale[q] <= 8'd0;
            end else if (decode_change) begin
                stale[q] <= queue_count[q] + {2'b0, port_count[q]} + 8'(incoming_here);
            end else begin
                stale[q] <= stale[q] + 8'(incoming_stale) - 8'(stale_any[q] & request_issued[q]);
            end
        end
    end

    // Transport register
    logic   transport_clk;
    entry_t leaving;

    assign leaving = head_leave ? head : incoming;

    clock_gate u_transport_gate (
        .clk_in      (clk),
        .enable      (leave),
        .test_enable (scan_en),
        .clk_out     (transport_clk)
    );

    always_ff @(posedge transport_clk) begin
        transport_upper <= leaving.upper;
        transport_hash <= leaving.hash;
        transport_opcode <= leaving.opcode;
        transport_tag <= leaving.tag;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            transport_valid <= 4'd0;
        end else begin
            transport_valid <= alloc_valid;
        end
    end

    // Pending compares over the head and the ring
    logic [RING:0] hit_check;
    logic [RING:0][3:0] hit_response;

    assign hit_check[RING] = head_valid & (head.hash == check_hash);

    for (genvar q = 0; q < 4; q++) begin : u_head_response
        assign hit_response[RING][q] = head_valid & (head.port == 2'(q)) & (head.hash == response_hash);
    end

    for (genvar i = 0; i < RING; i++) begin : u_compare
        assign hit_check[i] = ring_valid[i] & (ring[i].hash == check_hash);
        for (genvar q = 0; q < 4; q++) begin : u_port
            assign hit_response[i][q] = ring_valid[i] & (ring[i].port == 2'(q)) & (ring[i].hash == response_hash);
        end
    end

    assign check_match = |hit_check;

    always_comb begin
        response_match = 4'd0;
        for (int i = 0; i <= RING; i++) begin
            response_match = response_match | hit_response[i];
        end
    end

endmodule
