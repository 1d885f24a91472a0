// Reset synchronizer

module reset_sync (
    input  logic clk,
    input  logic rst_in_n,
    input  logic test_mode,
    output logic rst
);

    logic [1:0] stage;

    // Assert at once, release after two clock edges
    always_ff @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            stage <= 2'b11;
        end else begin
            stage <= {stage[0], 1'b0};
        end
    end

    // Hold the domain out of reset during scan
    assign rst = stage[1] & ~test_mode;

endmodule
