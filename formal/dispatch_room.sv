// Dispatch allocates a port queue slot only while that queue has room
//
// This is the assumption of pending_invariant.sv, proved of the dispatch unit as written: each
// port's allocation strobe implies the room signal that the port's channel gives in the same cycle.

module dispatch_room (
    input  logic [3:0] queue_room,
    input  logic [3:0] alloc_valid
);

    always_comb begin
        assert ((alloc_valid & ~queue_room) == 4'd0);
    end

endmodule

bind dispatch dispatch_room u_dispatch_room (
    .queue_room  (queue_room),
    .alloc_valid (alloc_valid)
);
