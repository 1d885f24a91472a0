// Root-port channel

module port_channel
    import xdec_pkg::*;
#(
    parameter logic [1:0] PORT = 2'd0
) (
    input  logic              clk,
    input  logic              rst,
    input  logic              scan_en,

    // Tag allocation from dispatch
    input  logic              alloc_valid,
    input  logic [11:0]       alloc_hash,
    output logic              queue_room,
    output logic [7:0]        queue_count,
    output logic              request_issued,
    output logic              rule3_stall,

    // Transport register
    input  logic              transport_valid,
    input  logic [29:0]       transport_upper,
    input  logic [11:0]       transport_hash,
    input  logic [2:0]        transport_opcode,
    input  logic [11:0]       transport_tag,

    // Pending-line compares
    input  logic [11:0]       rule4_hash,
    input  logic              response_check,
    input  logic [11:0]       response_hash,
    output logic              match_a,
    input  logic [11:0]       check_hash,
    output logic              match_b,

    // Write data from decode
    input  logic              wd_valid,
    input  logic              wd_beat,
    input  logic [1:0]        wd_port,
    input  logic [255:0]      wd_data,
    output logic              slot_taken,
    output logic [6:0]        free_slots_next,

    // Response queue
    input  logic              response_push,
    input  logic [1:0]        response_push_port,
    input  logic [3:0]        response_push_entry,
    output logic [3:0]        response_head_entry,
    output logic              response_stage_need,
    input  logic              response_stage_grant,
    input  logic [63:0]       response_header,
    input  logic [15:0]       response_clear,
    output logic              response_issued,
    output logic [3:0]        response_issued_entry,

    // Tracker view
    input  logic [15:0]       tracker_valid,
    input  logic [15:0][41:0] tracker_line,
    input  logic [15:0]       tracker_new,
    input  logic [1:0]        tracker_new_port,
    input  logic [3:0][41:0]  snoop_heads,
    input  logic [15:0]       tracker_older1,
    input  logic [15:0]       tracker_older2,

    // Root port
    output logic              rp_hdr_valid,
    output logic [63:0]       rp_hdr,
    output logic              rp_data_valid,
    output logic [255:0]      rp_data,
    input  logic              rp_hdr_credit,
    input  logic              rp_data_credit
);

    // A queued request holds its line hash in place of address bits 11:0, which are rebuilt
    // from it at the output. With bits 41:12 the hash fixes the line, so the rule 3 compare
    // takes both straight from the queue.
    typedef struct packed {
        logic [11:0] tag;
        logic [2:0]  opcode;
        logic [29:0] upper;
        logic [11:0] hash;
    } request_t;

    // Credit input registers
    logic header_credit;
    logic data_credit;

    always_ff @(posedge clk) begin
        if (rst) begin
            header_credit <= 1'b0;
            data_credit <= 1'b0;
        end else begin
            header_credit <= rp_hdr_credit;
            data_credit <= rp_data_credit;
        end
    end

    // Request queue pointers
    logic [6:0] alloc_slot;
    logic [6:0] write_slot;
    logic [6:0] head_slot;
    logic [6:0] head_slot_next;
    logic [7:0] count;
    logic [7:0] count_base;
    logic       transport_here;
    logic       request_issue;

    assign transport_here = transport_valid;
    assign head_slot_next = head_slot + 7'd1;

    always_ff @(posedge clk) begin
        if (rst) begin
            alloc_slot <= 7'd0;
            write_slot <= 7'd0;
            head_slot <= 7'd0;
            count <= 8'd0;
        end else begin
            if (alloc_valid) begin
                alloc_slot <= alloc_slot + 7'd1;
            end
            if (transport_here) begin
                write_slot <= write_slot + 7'd1;
            end
            if (request_issue) begin
                head_slot <= head_slot_next;
            end
            count <= request_issue ? count_base - 8'd1 : count_base;
        end
    end

    assign queue_room = ~count[7];
    assign queue_count = count;

    // Queue memory, read ahead so that the head is always on the read port
    request_t   transport_entry;
    logic [63:0] read_data;

    assign transport_entry.tag = transport_tag;
    assign transport_entry.opcode = transport_opcode;
    assign transport_entry.upper = transport_upper;
    assign transport_entry.hash = transport_hash;

    rq_queue_ram u_rq_ram (
        .clk           (clk),
        .write_enable  (transport_here),
        .write_address (write_slot),
        .write_data    ({7'd0, transport_entry}),
        .read_enable   (1'b1),
        .read_address  (request_issue ? head_slot_next : head_slot),
        .read_data     (read_data)
    );

    // Hold the entry written at the last edge, which the read port shows only one edge later
    request_t landing_entry;
    logic     landing_clk;

    clock_gate u_landing_gate (
        .clk_in      (clk),
        .enable      (transport_here),
        .test_enable (scan_en),
        .clk_out     (landing_clk)
    );

    always_ff @(posedge landing_clk) begin
        landing_entry <= transport_entry;
    end

    // Locate the head, with the selects registered from the next count
    logic        present;
    logic        from_transport;
    logic        from_landing;
    logic        next_one;
    logic        next_two;
    request_t    candidate;
    logic [11:0] candidate_low;
    logic        candidate_write;

    assign count_base = count + 8'(alloc_valid);
    assign next_one = request_issue ? (count_base == 8'd2) : (count_base == 8'd1);
    assign next_two = request_issue ? (count_base == 8'd3) : (count_base == 8'd2);

    always_ff @(posedge clk) begin
        if (rst) begin
            present <= 1'b0;
            from_transport <= 1'b0;
            from_landing <= 1'b0;
        end else begin
            present <= request_issue ? (count_base >= 8'd2) : (count_base != 8'd0);
            from_transport <= alloc_valid & next_one;
            from_landing <= transport_here & ((next_one & ~alloc_valid) | (next_two & alloc_valid));
        end
    end

    assign candidate = from_transport ? transport_entry : (from_landing ? landing_entry : request_t'(read_data[56:0]));
    assign candidate_low = candidate.hash ^ candidate.upper[11:0] ^ candidate.upper[23:12] ^ {6'b0, candidate.upper[29:24]};
    assign candidate_write = candidate.opcode == OPCODE_WRITE;

    // Pending-line tags
    pending_lines u_pending (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .write_valid (alloc_valid),
        .write_slot  (alloc_slot),
        .write_hash  (alloc_hash),
        .clear_valid (request_issue),
        .clear_slot  (head_slot),
        .key_a       (response_check ? response_hash : rule4_hash),
        .match_a     (match_a),
        .key_b       (check_hash),
        .match_b     (match_b)
    );

    // Rule 3 hold of the head, from the current tracker state. The ordering unit's counts take
    // a pop off one cycle late, so the port's own issue at the last edge is taken off here.
    logic [15:0] exempt;
    logic [15:0] hash_match;
    logic [15:0] upper_differ;
    logic [15:0] aliased;
    logic [3:0]  snoop_differ;
    logic [15:0] aliased_now;
    logic        head_kept;
    logic [15:0] tracked;
    logic        hold_now;

    assign exempt = request_issued ? tracker_older2 : tracker_older1;

    for (genvar e = 0; e < 16; e++) begin : u_hold
        assign hash_match[e] = tracker_line[e][11:0] == candidate.hash;
        assign upper_differ[e] = tracker_line[e][41:12] != candidate.upper;
        assign aliased_now[e] = tracker_new[e] ? snoop_differ[tracker_new_port] : aliased[e];
        assign tracked[e] = tracker_valid[e] & ~exempt[e] & hash_match[e] & ~(head_kept & aliased_now[e]);
    end

    // Register the upper-bit compares
    // Only the hash compare is on the issue path, which has little slack after the queue read, so
    // the upper bits are compared a cycle ahead. Each entry is compared with the head, and each
    // snoop-queue head too, so that an entry taken at the last edge has its flag from the snoop
    // that it came from. A new head has no flags yet and waits one cycle on the hash.
    always_ff @(posedge clk) begin
        if (rst) begin
            head_kept <= 1'b0;
            aliased <= '0;
            snoop_differ <= '0;
        end else begin
            head_kept <= present & ~request_issue;
            aliased <= upper_differ;
            for (int p = 0; p < 4; p++) begin
                snoop_differ[p] <= snoop_heads[p][41:12] != candidate.upper;
            end
        end
    end

    assign hold_now = |tracked;

    // Response queue
    logic [15:0][3:0] response_queue;
    logic [3:0]       response_read;
    logic [3:0]       response_write;
    logic [4:0]       response_count;
    logic             response_here;
    logic             response_ready;
    logic [63:0]      response_stage;
    logic             response_fresh;
    logic             response_issue;

    assign response_here = response_push & (response_push_port == PORT);
    assign response_head_entry = response_queue[response_read];

    always_ff @(posedge clk) begin
        if (rst) begin
            response_read <= 4'd0;
            response_write <= 4'd0;
            response_count <= 5'd0;
        end else begin
            if (response_here) begin
                response_write <= response_write + 4'd1;
            end
            if (response_issue) begin
                response_read <= response_read + 4'd1;
            end
            response_count <= response_count + 5'(response_here) - 5'(response_issue);
        end
    end

    always_ff @(posedge clk) begin
        if (response_here) begin
            response_queue[response_write] <= response_push_entry;
        end
    end

    // Stage the head response a cycle ahead of its issue. The ports share one header lookup,
    // so a head is staged when the ordering unit grants it, and it is ready only once staged.
    logic response_stage_clk;

    assign response_stage_need = (response_count != 5'd0) & ~response_fresh;

    clock_gate u_response_gate (
        .clk_in      (clk),
        .enable      (response_stage_grant),
        .test_enable (scan_en),
        .clk_out     (response_stage_clk)
    );

    always_ff @(posedge response_stage_clk) begin
        response_stage <= response_header;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            response_fresh <= 1'b0;
            response_ready <= 1'b0;
        end else begin
            response_fresh <= ~response_issue & (response_fresh | response_stage_grant);
            response_ready <= ~response_issue & (response_count != 5'd0) & response_clear[response_head_entry]
                            & (response_fresh | response_stage_grant);
        end
    end

    // Issue under header credits, keeping the last credit for responses
    logic [7:0] header_count;
    logic [7:0] header_base;
    logic       header_one;
    logic       header_two;
    logic       request_ready;
    logic       issue;

    assign header_one = (header_count != 8'd0) | header_credit;
    assign header_two = (header_count >= 8'd2) | ((header_count == 8'd1) & header_credit);
    assign request_ready = present & ~hold_now & ~response_ready;
    assign response_issue = response_ready & header_one;
    assign request_issue = request_ready & header_two;
    assign issue = response_issue | request_issue;
    assign header_base = header_count + 8'(header_credit);

    // Flag each cycle in which rule 3 alone keeps the head back, for the STALL_SNOOP count: a
    // request is at the head, no response is ready ahead of it, it has the two header credits that
    // it needs, and rule 3 holds it. The flag is registered here, next to the issue logic, so that
    // the late hold decision reaches only this flop and the count in the control unit gets a
    // whole cycle for the wire.
    logic rule3_stall_next;

    assign rule3_stall_next = present & ~response_ready & header_two & hold_now;

    always_ff @(posedge clk) begin
        if (rst) begin
            rule3_stall <= 1'b0;
        end else begin
            rule3_stall <= rule3_stall_next;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            header_count <= 8'd0;
        end else begin
            header_count <= issue ? header_base - 8'd1 : header_base;
        end
    end

    // Header output register
    always_ff @(posedge clk) begin
        if (rst) begin
            rp_hdr_valid <= 1'b0;
            rp_hdr <= '0;
            request_issued <= 1'b0;
            response_issued <= 1'b0;
            response_issued_entry <= 4'd0;
        end else begin
            rp_hdr_valid <= issue;
            if (response_ready | present) begin
                rp_hdr <= response_ready ? response_stage : {7'd0, candidate.tag, candidate.opcode, candidate.upper, candidate_low};
            end
            request_issued <= request_issue;
            response_issued <= response_issue;
            response_issued_entry <= response_head_entry;
        end
    end

    // Write data input register near the port
    logic         beat_valid;
    logic         beat_high;
    logic [255:0] beat_data;
    logic         beat_clk;
    logic         beat_here;

    assign beat_here = wd_valid & (wd_port == PORT);

    clock_gate u_beat_gate (
        .clk_in      (clk),
        .enable      (beat_here),
        .test_enable (scan_en),
        .clk_out     (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
        beat_high <= wd_beat;
        beat_data <= wd_data;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= beat_here;
        end
    end

    // Data slot state
    logic [5:0] fill_slot;
    logic [5:0] drain_slot;
    logic [5:0] drain_slot_after;
    logic [6:0] used;
    logic [6:0] used_next;
    logic [6:0] full_lines;
    logic [6:0] header_lines;
    logic [6:0] header_lines_base;
    logic [7:0] data_count;
    logic       low_valid;
    logic       low_pending;
    logic       sending_high;
    logic       hold_valid;
    logic [5:0] hold_slot;
    logic       low_write;
    logic       high_arrive;
    logic       drain;
    logic       low_ready;
    logic       lines_after;
    logic       lines_to_read;
    logic       write_through;
    logic       low_read;
    logic       low_capture;
    logic       high_write;
    logic       hold_load;

    assign low_write = beat_valid & ~beat_high;
    assign high_arrive = beat_valid & beat_high;
    assign low_ready = low_valid | low_pending;
    assign drain = low_ready & (full_lines != 7'd0) & (header_lines != 7'd0)
                 & ((data_count != 8'd0) | data_credit) & ~sending_high;
    assign drain_slot_after = drain ? drain_slot + 6'd1 : drain_slot;
    assign lines_after = used > 7'(drain);

    // A low half that arrives for the next line to drain goes straight into the low-half register
    assign write_through = low_write & ~lines_after;

    // Read a line's low half ahead from the cycle its high half arrives, which no low-half write
    // uses, so that the line can drain right after its header
    assign lines_to_read = (used + 7'(high_arrive)) > 7'(drain);
    assign low_read = ~low_write & lines_to_read & ~(~drain & low_ready);
    assign low_capture = low_pending & ~drain;

    // The drain reads the high macro first, and a high half that meets it waits in the hold register
    assign hold_load = high_arrive & drain;
    assign high_write = ~drain & (hold_valid | high_arrive);

    assign header_lines_base = header_lines - 7'(drain);
    assign slot_taken = high_arrive;
    assign used_next = used + 7'(high_arrive) - 7'(drain);
    assign free_slots_next = 7'd64 - used_next;

    always_ff @(posedge clk) begin
        if (rst) begin
            fill_slot <= 6'd0;
            drain_slot <= 6'd0;
            used <= 7'd0;
            full_lines <= 7'd0;
            header_lines <= 7'd0;
            data_count <= 8'd0;
            low_valid <= 1'b0;
            low_pending <= 1'b0;
            sending_high <= 1'b0;
            hold_valid <= 1'b0;
            hold_slot <= 6'd0;
        end else begin
            if (high_arrive) begin
                fill_slot <= fill_slot + 6'd1;
            end
            drain_slot <= drain_slot_after;
            used <= used_next;
            full_lines <= full_lines + 7'(high_write) - 7'(drain);
            header_lines <= (request_issue & candidate_write) ? header_lines_base + 7'd1 : header_lines_base;
            data_count <= data_count + 8'(data_credit) - 8'(drain);
            low_valid <= write_through | low_capture | (low_valid & ~drain);
            low_pending <= low_read;
            sending_high <= drain;
            hold_valid <= hold_load;
            if (hold_load) begin
                hold_slot <= fill_slot;
            end
        end
    end

    // Data macros
    logic [255:0] low_read_data;
    logic [255:0] high_read_data;
    logic [255:0] hold_data;

    wd_ram u_wd_low (
        .clk          (clk),
        .enable       (low_write | low_read),
        .write_enable (low_write),
        .address      (low_write ? fill_slot : drain_slot_after),
        .write_data   (beat_data),
        .read_data    (low_read_data)
    );

    wd_ram u_wd_high (
        .clk          (clk),
        .enable       (drain | high_write),
        .write_enable (~drain),
        .address      (drain ? drain_slot : (hold_valid ? hold_slot : fill_slot)),
        .write_data   (hold_valid ? hold_data : beat_data),
        .read_data    (high_read_data)
    );

    // Hold register
    logic hold_clk;

    clock_gate u_hold_gate (
        .clk_in      (clk),
        .enable      (hold_load),
        .test_enable (scan_en),
        .clk_out     (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        hold_data <= beat_data;
    end

    // Low-half register
    logic [255:0] low_data;
    logic         low_clk;

    clock_gate u_low_gate (
        .clk_in      (clk),
        .enable      (write_through | low_capture),
        .test_enable (scan_en),
        .clk_out     (low_clk)
    );

    always_ff @(posedge low_clk) begin
        low_data <= write_through ? beat_data : low_read_data;
    end

    // Data output register
    logic data_clk;

    clock_gate u_data_gate (
        .clk_in      (clk),
        .enable      (drain | sending_high),
        .test_enable (scan_en),
        .clk_out     (data_clk)
    );

    always_ff @(posedge data_clk) begin
        rp_data <= sending_high ? high_read_data : (low_pending ? low_read_data : low_data);
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            rp_data_valid <= 1'b0;
        end else begin
            rp_data_valid <= drain | sending_high;
        end
    end

endmodule
