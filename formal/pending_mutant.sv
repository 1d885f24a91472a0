// Pending tags with one clock gate's clock inverted, against the pending tags as designed
//
// Mutant 16 of the sign-off mutant run inverts the clock at the gate of one pending-tag entry (port
// 0, bank 6, entry 6, slot 102). The proof script gives the second copy that entry's kit gate with
// its clock inverted (clock_gate_model.v), drives both copies with the same inputs, and proves that
// both match outputs agree at every instant. The inputs change only after rising clock edges, as
// they come from rising-edge registers of the core (input_cone.sh checks this on the RTL). The
// write slot's valid bit is 0 whenever a tag is written, which pending_invariant.sv proves of each
// port channel.

module pending_mutant (
    input  logic        clk,
    input  logic        rst_next,
    input  logic        write_valid_next,
    input  logic [6:0]  write_slot_next,
    input  logic [11:0] write_hash_next,
    input  logic        clear_valid_next,
    input  logic [6:0]  clear_slot_next,
    input  logic [11:0] key_a_next,
    input  logic [11:0] key_b_next
);

    // Each step of the proof is one phase of the clock
    clock_alternates u_clock (
        .clk (clk)
    );

    // Inputs from rising-edge registers, in functional mode
    logic        rst;
    logic        write_valid;
    logic [6:0]  write_slot;
    logic [11:0] write_hash;
    logic        clear_valid;
    logic [6:0]  clear_slot;
    logic [11:0] key_a;
    logic [11:0] key_b;

    always_ff @(posedge clk) begin
        rst <= rst_next;
        write_valid <= write_valid_next;
        write_slot <= write_slot_next;
        write_hash <= write_hash_next;
        clear_valid <= clear_valid_next;
        clear_slot <= clear_slot_next;
        key_a <= key_a_next;
        key_b <= key_b_next;
    end

    logic match_a_designed;
    logic match_b_designed;
    logic match_a_mutant;
    logic match_b_mutant;

    pending_lines u_designed (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (1'b0),
        .write_valid (write_valid),
        .write_slot  (write_slot),
        .write_hash  (write_hash),
        .clear_valid (clear_valid),
        .clear_slot  (clear_slot),
        .key_a       (key_a),
        .match_a     (match_a_designed),
        .key_b       (key_b),
        .match_b     (match_b_designed)
    );

    pending_lines u_mutant (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (1'b0),
        .write_valid (write_valid),
        .write_slot  (write_slot),
        .write_hash  (write_hash),
        .clear_valid (clear_valid),
        .clear_slot  (clear_slot),
        .key_a       (key_a),
        .match_a     (match_a_mutant),
        .key_b       (key_b),
        .match_b     (match_b_mutant)
    );

    // The first rising edge registers a reset, which the second applies to both copies
    logic [1:0] edges = 2'd0;
    logic       settled;

    always_ff @(posedge clk) begin
        if (!settled) begin
            edges <= edges + 2'd1;
        end
    end

    assign settled = edges == 2'd2;

    always_comb begin
        if (edges == 2'd0) begin
            assume (rst_next);
        end
        // Proved of the port channel: a tag is written only into a slot whose valid bit is 0
`ifndef DROP_FREE_SLOT_ASSUMPTION
        assume (!(write_valid && u_designed.valid[write_slot]));
`else
        // Without it, a slot that is written again while valid must show the mutant: here every
        // cycle writes slot 102 and nothing clears it
        assume (write_valid_next && write_slot_next == 7'd102 && !clear_valid_next);
`endif
    end

    // The reset is registered until the second edge applies it
    always_comb begin
        assert (edges != 2'd3);
        if (edges == 2'd1) begin
            assert (rst);
        end
    end

    // Both copies agree at every instant, and every valid tag is the same in both
    always_comb begin
        if (settled) begin
            assert (match_a_mutant == match_a_designed);
            assert (match_b_mutant == match_b_designed);
            assert (u_mutant.valid == u_designed.valid);
        end
    end

    for (genvar b = 0; b < 8; b++) begin : u_bank
        for (genvar i = 0; i < 16; i++) begin : u_entry
            always_comb begin
                if (settled && u_designed.valid[16 * b + i]) begin
                    assert (u_mutant.u_bank[b].u_entry[i].tag == u_designed.u_bank[b].u_entry[i].tag);
                end
            end
        end
    end

endmodule
