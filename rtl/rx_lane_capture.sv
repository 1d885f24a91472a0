// Receive lane DDR capture

module rx_lane_capture (
    input  logic         clk,
    input  logic         rst,
    input  logic         lane_valid,
    input  logic [79:0]  lane_data,
    output logic         half_valid,
    output logic [159:0] half_word
);

    logic        rise_valid;
    logic [79:0] rise_data;
    logic        fall_valid;
    logic [79:0] fall_data;

    // Capture the rising-edge lanes
    always_ff @(posedge clk) begin
        rise_valid <= lane_valid;
        rise_data <= lane_data;
    end

    // Capture the falling-edge lanes
    always_ff @(negedge clk) begin
        fall_valid <= lane_valid;
        fall_data <= lane_data;
    end

    // Form the half word
    always_ff @(posedge clk) begin
        if (rst) begin
            half_valid <= 1'b0;
        end else begin
            half_valid <= rise_valid & fall_valid;
        end
    end

    always_ff @(posedge clk) begin
        half_word <= {fall_data, rise_data};
    end

endmodule
