// Pending-tag occupancy of one port queue
//
// The pending valid bits of a port queue mark exactly the slots that the queue holds: the
// count slots from the head. A queue therefore allocates only into a slot whose valid bit is
// 0, provided that it allocates only while it holds at most 127 requests, which the dispatch
// unit guarantees (dispatch_room.sv). The proof is by induction on the port channel as written.

module pending_invariant (
    input  logic         clk,
    input  logic         rst,
    input  logic         alloc_valid,
    input  logic         request_issue,
    input  logic         present,
    input  logic [7:0]   count,
    input  logic [6:0]   alloc_slot,
    input  logic [6:0]   head_slot,
    input  logic [127:0] valid
);

    // The first cycle resets the channel, and every later cycle may reset it again
    logic first = 1'b1;

    always_ff @(posedge clk) begin
        first <= 1'b0;
    end

    always_comb begin
        if (first) begin
            assume (rst);
        end
    end

    // The dispatch unit allocates only while the queue has room
    always_comb begin
        assume (!(alloc_valid && count[7]));
    end

    // The queue's state and its valid bits agree
    always_comb begin
        if (!first) begin
            assert (present == (count != 8'd0));
            assert (count <= 8'd128);
            assert (alloc_slot == 7'(head_slot + count[6:0]));
            for (int s = 0; s < 128; s++) begin
                assert (valid[s] == (8'(7'(7'(s) - head_slot)) < count));
            end
            assert (!(alloc_valid && valid[alloc_slot]));
        end
    end

endmodule

bind port_channel pending_invariant u_pending_invariant (
    .clk           (clk),
    .rst           (rst),
    .alloc_valid   (alloc_valid),
    .request_issue (request_issue),
    .present       (present),
    .count         (count),
    .alloc_slot    (alloc_slot),
    .head_slot     (head_slot),
    .valid         (u_pending.valid)
);
