// Snoop ordering and tracker

module ordering
    import xdec_pkg::*;
(
    input  logic              clk,
    input  logic              rst,
    input  logic              link_hold,
    input  logic              scan_en,

    // Snoop queue heads
    input  logic [3:0]        snoop_valid,
    input  logic [3:0][41:0]  snoop_addr,
    input  logic [3:0][2:0]   snoop_opcode,
    input  logic [3:0][11:0]  snoop_tag,
    output logic [3:0]        snoop_pop,

    // Snoop check against pending lines
    output logic [11:0]       check_hash,
    input  logic [3:0]        check_port_match,
    input  logic              check_dispatch_match,

    // Response check against pending lines
    output logic              response_check,
    output logic [11:0]       response_hash,
    input  logic [3:0]        response_port_match,
    input  logic [3:0]        response_dispatch_match,

    // Queue occupancy
    input  logic [3:0][7:0]   queue_count,
    input  logic [3:0]        request_issued,
    input  logic [5:0]        dispatch_count,
    input  logic [3:0][5:0]   dispatch_port_count,
    input  logic              dispatch_leave,

    // Snoop responses from decode
    input  logic              rsp_valid,
    input  logic [3:0]        rsp_entry,
    input  logic [1:0]        rsp_result,

    // Response queues
    output logic              response_push,
    output logic [1:0]        response_push_port,
    output logic [3:0]        response_push_entry,
    input  logic [3:0][3:0]   response_head_entry,
    input  logic [3:0]        response_stage_need,
    output logic [3:0]        response_stage_grant,
    output logic [63:0]       response_header,
    output logic [15:0]       response_clear,
    input  logic [3:0]        response_issued,
    input  logic [3:0][3:0]   response_issued_entry,

    // Tracker view for the issue holds
    output logic [15:0]       tracker_valid,
    output logic [15:0][41:0] tracker_line,
    output logic [15:0]       tracker_new,
    output logic [1:0]        tracker_new_port,
    output logic [3:0][15:0]  tracker_older1,
    output logic [3:0][15:0]  tracker_older2,

    // Transmit frame
    input  logic [2:0]        header_credits,
    input  logic [2:0]        line_credits,
    output logic              frame_valid,
    output logic [79:0]       frame,

    // Status
    output logic              stale_response,
    output logic [4:0]        tracker_used
);

    localparam logic [1:0] HEAD_IDLE = 2'd0;
    localparam logic [1:0] HEAD_CHECKING = 2'd1;
    localparam logic [1:0] HEAD_WAITING = 2'd2;

    // Snoop head hashes
    logic [3:0][11:0] head_hash;

    for (genvar p = 0; p < 4; p++) begin : u_head_hash
        assign head_hash[p] = line_hash(snoop_addr[p]);
    end

    // Snoop head state
    logic [3:0][1:0]      head_state;
    logic [3:0]           head_recheck;
    logic [3:0][3:0][7:0] head_port_left;
    logic [3:0][5:0]      head_dispatch_left;
    logic [3:0]           head_ready;
    logic [3:0]           head_leave;
    logic [3:0]           check_eligible;

    logic       check_valid;
    logic [1:0] check_port;
    logic       check_again;
    logic       check_release;
    logic [1:0] check_pointer;
    logic [1:0] check_select;
    logic       release_valid;
    logic [1:0] release_port;

    // A ready head takes a turn of the check round robin and leaves in that turn's slot two cycles
    // later, so that a snoop held by rule 1 cannot go ahead of a snoop checked after it a second time.
    for (genvar p = 0; p < 4; p++) begin : u_head_ready
        assign head_ready[p] = (head_state[p] == HEAD_WAITING) & ~head_recheck[p] & (head_port_left[p] == '0);
        assign head_leave[p] = head_ready[p] & ~(release_valid & (release_port == 2'(p)));
        assign check_eligible[p] = snoop_valid[p]
                                 & ((head_state[p] == HEAD_IDLE)
                                 | ((head_state[p] == HEAD_WAITING) & head_recheck[p] & (head_dispatch_left[p] == '0))
                                 | head_leave[p]);
    end

    assign check_select = round_robin(check_eligible, check_pointer);

    // Start one turn a cycle, a check or a release
    always_ff @(posedge clk) begin
        if (rst) begin
            check_valid <= 1'b0;
            check_port <= 2'd0;
            check_again <= 1'b0;
            check_release <= 1'b0;
            check_pointer <= 2'd0;
            check_hash <= '0;
        end else begin
            check_valid <= |check_eligible;
            if (|check_eligible) begin
                check_port <= check_select;
                check_again <= head_state[check_select] == HEAD_WAITING;
                check_release <= head_ready[check_select];
                check_pointer <= check_select + 2'd1;
                check_hash <= head_hash[check_select];
            end
        end
    end

    // Pass each turn on to its release slot
    always_ff @(posedge clk) begin
        if (rst) begin
            release_valid <= 1'b0;
            release_port <= 2'd0;
        end else begin
            release_valid <= check_valid;
            if (check_valid) begin
                release_port <= check_port;
            end
        end
    end

    // Tracker state
    logic [15:0]           entry_valid;
    logic [15:0]           entry_responded;
    logic [15:0]           entry_answered;
    logic [15:0]           entry_resend;
    logic [15:0][1:0]      entry_port;
    logic [15:0][41:0]     entry_addr;
    logic [15:0][2:0]      entry_opcode;
    logic [15:0][11:0]     entry_hash;
    logic [15:0][11:0]     entry_tag;
    logic [15:0][1:0]      entry_result;
    logic [15:0][3:0][7:0] entry_count;

    // Choose what the frame sends
    logic       resend_any;
    logic [3:0] resend_select;
    logic       free_any;
    logic [3:0] free_select;
    logic       send_allowed;
    logic       send_resend;
    logic       send_release;
    logic       snoop_send;
    logic [3:0] send_entry;
    logic [41:0] send_addr;
    logic [2:0] send_opcode;

    assign resend_any = |entry_resend;
    assign resend_select = lowest_set(entry_resend);
    assign free_any = ~&entry_valid;
    assign free_select = lowest_set(~entry_valid);
    assign send_allowed = ~link_hold;
    assign send_resend = send_allowed & resend_any;
    assign send_release = send_allowed & ~resend_any & free_any & release_valid & head_ready[release_port];
    assign snoop_send = send_resend | send_release;
    assign send_entry = send_resend ? resend_select : free_select;
    assign send_addr = send_resend ? entry_addr[resend_select] : snoop_addr[release_port];
    assign send_opcode = send_resend ? entry_opcode[resend_select] : snoop_opcode[release_port];

    for (genvar p = 0; p < 4; p++) begin : u_pop
        assign snoop_pop[p] = send_release & (release_port == 2'(p));
    end

    // Record check results and count them down
    for (genvar p = 0; p < 4; p++) begin : u_head
        logic turn_done;
        logic check_done;

        assign turn_done = check_valid & (check_port == 2'(p));
        assign check_done = turn_done & ~check_release;

        always_ff @(posedge clk) begin
            if (rst) begin
                head_state[p] <= HEAD_IDLE;
                head_recheck[p] <= 1'b0;
                head_dispatch_left[p] <= '0;
                head_port_left[p] <= '0;
            end else begin
                if (snoop_pop[p]) begin
                    head_state[p] <= HEAD_IDLE;
                end else if (turn_done) begin
                    head_state[p] <= HEAD_WAITING;
                end else if (check_eligible[p] & (check_select == 2'(p))) begin
                    head_state[p] <= HEAD_CHECKING;
                end

                // Dispatch count, only on the first check
                if (check_done & ~check_again) begin
                    head_recheck[p] <= check_dispatch_match;
                    head_dispatch_left[p] <= check_dispatch_match ? dispatch_count - 6'(dispatch_leave) : 6'd0;
                end else begin
                    if (check_done) begin
                        head_recheck[p] <= 1'b0;
                    end
                    if ((head_dispatch_left[p] != '0) & dispatch_leave) begin
                        head_dispatch_left[p] <= head_dispatch_left[p] - 6'd1;
                    end
                end

                // Port queue counts
                for (int q = 0; q < 4; q++) begin
                    if (check_done) begin
                        head_port_left[p][q] <= check_port_match[q] ? queue_count[q] : 8'd0;
                    end else if ((head_port_left[p][q] != '0) & request_issued[q]) begin
                        head_port_left[p][q] <= head_port_left[p][q] - 8'd1;
                    end
                end
            end
        end
    end

    // Response intake
    logic       response_accept;
    logic [3:0] response_entry;

    // A response still in the decode pipeline when the link reset starts was sent before it, so it
    // is taken during the reset even for an entry already marked for resend, and clears the mark.
    assign response_accept = rsp_valid & entry_valid[rsp_entry] & ~entry_responded[rsp_entry]
                           & (~entry_resend[rsp_entry] | link_hold);

    always_ff @(posedge clk) begin
        if (rst) begin
            response_check <= 1'b0;
            response_entry <= 4'd0;
            response_hash <= '0;
            stale_response <= 1'b0;
        end else begin
            response_check <= response_accept;
            stale_response <= rsp_valid & ~response_accept;
            if (response_accept) begin
                response_entry <= rsp_entry;
                response_hash <= entry_hash[rsp_entry];
            end
        end
    end

    // Route the checked response to its port
    assign response_push = response_check;
    assign response_push_port = entry_port[response_entry];
    assign response_push_entry = response_entry;

    // Tracker entries
    logic [15:0] entry_allocate;

    for (genvar e = 0; e < 16; e++) begin : u_entry
        logic allocate;
        logic entry_clk;
        logic respond;
        logic record;
        logic release_entry;

        assign allocate = send_release & (free_select == 4'(e));
        assign respond = response_accept & (rsp_entry == 4'(e));
        assign record = response_check & (response_entry == 4'(e));
        assign release_entry = |(response_issued & {response_issued_entry[3] == 4'(e),
                                                     response_issued_entry[2] == 4'(e),
                                                     response_issued_entry[1] == 4'(e),
                                                     response_issued_entry[0] == 4'(e)});

        // Gate the snoop fields, written at allocation only
        clock_gate u_gate (
            .clk_in      (clk),
            .enable      (allocate),
            .test_enable (scan_en),
            .clk_out     (entry_clk)
        );

        logic [1:0]  stored_port;
        logic [41:0] stored_addr;
        logic [2:0]  stored_opcode;
        logic [11:0] stored_hash;
        logic [11:0] stored_tag;

        always_ff @(posedge entry_clk) begin
            stored_port <= release_port;
            stored_addr <= snoop_addr[release_port];
            stored_opcode <= snoop_opcode[release_port];
            stored_hash <= head_hash[release_port];
            stored_tag <= snoop_tag[release_port];
        end

        assign entry_port[e] = stored_port;
        assign entry_addr[e] = stored_addr;
        assign entry_opcode[e] = stored_opcode;
        assign entry_hash[e] = stored_hash;
        assign entry_tag[e] = stored_tag;

        always_ff @(posedge clk) begin
            if (rst) begin
                entry_valid[e] <= 1'b0;
                entry_responded[e] <= 1'b0;
                entry_answered[e] <= 1'b0;
                entry_resend[e] <= 1'b0;
                entry_result[e] <= 2'd0;
                entry_count[e] <= '0;
            end else begin
                if (allocate) begin
                    entry_valid[e] <= 1'b1;
                end else if (release_entry) begin
                    entry_valid[e] <= 1'b0;
                end

                if (allocate) begin
                    entry_responded[e] <= 1'b0;
                end else if (respond) begin
                    entry_responded[e] <= 1'b1;
                end

                if (allocate) begin
                    entry_answered[e] <= 1'b0;
                end else if (record) begin
                    entry_answered[e] <= 1'b1;
                end

                if (respond) begin
                    entry_result[e] <= rsp_result;
                end

                // Mark unanswered entries while the link is in reset
                if (respond) begin
                    entry_resend[e] <= 1'b0;
                end else if (link_hold & entry_valid[e] & ~entry_responded[e]) begin
                    entry_resend[e] <= 1'b1;
                end else if (send_resend & (resend_select == 4'(e))) begin
                    entry_resend[e] <= 1'b0;
                end

                // Older-request counts of rule 3a
                for (int q = 0; q < 4; q++) begin
                    if (allocate) begin
                        entry_count[e][q] <= 8'd0;
                    end else if (record) begin
                        entry_count[e][q] <= (response_port_match[q] | response_dispatch_match[q])
                                           ? queue_count[q] + {2'b0, dispatch_port_count[q]}
                                           : 8'd0;
                    end else if ((entry_count[e][q] != '0) & request_issued[q]) begin
                        entry_count[e][q] <= entry_count[e][q] - 8'd1;
                    end
                end
            end
        end

        // Present the entry to the ports
        assign tracker_valid[e] = entry_valid[e];
        assign entry_allocate[e] = allocate;

        // The line goes out in the request queue's form, address bits 41:12 with the hash in place
        // of bits 11:0. The pair fixes the address exactly, and the ports compare it as read.
        assign tracker_line[e] = {entry_addr[e][41:12], entry_hash[e]};

        assign response_clear[e] = entry_valid[e] & entry_answered[e] & (entry_count[e] == '0);

        for (genvar q = 0; q < 4; q++) begin : u_older
            assign tracker_older1[q][e] = entry_answered[e] & (entry_count[e][q] >= 8'd1);
            assign tracker_older2[q][e] = entry_answered[e] & (entry_count[e][q] >= 8'd2);
        end
    end

    // Mark the entries taken at the last edge, with the snoop queue that each came from
    always_ff @(posedge clk) begin
        if (rst) begin
            tracker_new <= '0;
            tracker_new_port <= 2'd0;
        end else begin
            tracker_new <= entry_allocate;
            tracker_new_port <= release_port;
        end
    end

    // Build one response header a cycle, for the next port in turn whose head needs staging
    logic [1:0] stage_pointer;
    logic [1:0] stage_port;
    logic [3:0] stage_head;

    assign stage_port = round_robin(response_stage_need, stage_pointer);
    assign stage_head = response_head_entry[stage_port];

    for (genvar p = 0; p < 4; p++) begin : u_stage_grant
        assign response_stage_grant[p] = response_stage_need[p] & (stage_port == 2'(p));
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            stage_pointer <= 2'd0;
        end else if (|response_stage_need) begin
            stage_pointer <= stage_port + 2'd1;
        end
    end

    assign response_header = {5'd0,
                              entry_result[stage_head],
                              entry_tag[stage_head],
                              OPCODE_RESPONSE,
                              entry_addr[stage_head]};

    // Frame register
    always_ff @(posedge clk) begin
        if (rst) begin
            frame_valid <= 1'b0;
            frame <= '0;
        end else begin
            frame_valid <= snoop_send | (header_credits != 3'd0) | (line_credits != 3'd0);
            frame <= {24'd0,
                      line_credits,
                      header_credits,
                      snoop_send,
                      snoop_send ? send_entry : 4'd0,
                      snoop_send ? send_opcode : 3'd0,
                      snoop_send ? send_addr : 42'd0};
        end
    end

    // Count outstanding entries
    logic [4:0] used_sum;

    always_comb begin
        used_sum = 5'd0;
        for (int e = 0; e < 16; e++) begin
            used_sum = used_sum + 5'(entry_valid[e]);
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            tracker_used <= 5'd0;
        end else begin
            tracker_used <= used_sum;
        end
    end

endmodule
