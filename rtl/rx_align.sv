// Receive cluster alignment

module rx_align (
    input  logic         clk,
    input  logic         rst,
    input  logic         valid0,
    input  logic [159:0] data0,
    output logic         pop0,
    input  logic         valid1,
    input  logic [159:0] data1,
    output logic         pop1,
    output logic         word_valid,
    output logic [63:0]  word_hdr,
    output logic [255:0] word_data
);

    logic both_valid;

    // Pop both clusters together
    assign both_valid = valid0 & valid1 & ~rst;
    assign pop0 = both_valid;
    assign pop1 = both_valid;

    always_ff @(posedge clk) begin
        if (rst) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= both_valid;
        end
    end

    // Split header and data
    always_ff @(posedge clk) begin
        word_hdr <= data0[63:0];
        word_data <= {data1, data0[159:64]};
    end

endmodule
