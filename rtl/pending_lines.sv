// Pending-line tags of one port queue

module pending_lines (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    // Tag write at allocation
    input  logic        write_valid,
    input  logic [6:0]  write_slot,
    input  logic [11:0] write_hash,

    // Clear at issue
    input  logic        clear_valid,
    input  logic [6:0]  clear_slot,

    // Compare ports
    input  logic [11:0] key_a,
    output logic        match_a,
    input  logic [11:0] key_b,
    output logic        match_b
);

    logic [127:0] valid;
    logic [7:0]   bank_hit_a;
    logic [7:0]   bank_hit_b;

    // Valid bits
    always_ff @(posedge clk) begin
        if (rst) begin
            valid <= '0;
        end else begin
            for (int i = 0; i < 128; i++) begin
                if (write_valid & (write_slot == 7'(i))) begin
                    valid[i] <= 1'b1;
                end else if (clear_valid & (clear_slot == 7'(i))) begin
                    valid[i] <= 1'b0;
                end
            end
        end
    end

    // Tags, each entry on its own gated clock so that no flop needs a load mux
    for (genvar b = 0; b < 8; b++) begin : u_bank
        logic [15:0] hit_a;
        logic [15:0] hit_b;

        for (genvar i = 0; i < 16; i++) begin : u_entry
            logic        entry_clk;
            logic [11:0] tag;

            clock_gate u_gate (
                .clk_in      (clk),
                .enable      (write_valid & (write_slot == 7'(16 * b + i))),
                .test_enable (scan_en),
                .clk_out     (entry_clk)
            );

            always_ff @(posedge entry_clk) begin
                tag <= write_hash;
            end

            assign hit_a[i] = valid[16 * b + i] & (tag == key_a);
            assign hit_b[i] = valid[16 * b + i] & (tag == key_b);
        end

        // Reduce each bank locally
        assign bank_hit_a[b] = |hit_a;
        assign bank_hit_b[b] = |hit_b;
    end

    assign match_a = |bank_hit_a;
    assign match_b = |bank_hit_b;

endmodule
