// Transmit lane DDR launch

module tx_lane_launch (
    input  logic        clk,
    input  logic        rst,
    input  logic        frame_valid,
    input  logic [79:0] frame,
    output logic        tx_valid,
    output logic [39:0] tx_data,
    output logic        tx_fwd_clk
);

    localparam int LANES = 42;

    logic             reset_held;
    logic [LANES-1:0] rise_bit;
    logic [LANES-1:0] fall_bit;
    logic [LANES-1:0] lane_out;

    // Assign frame halves, valid and forwarded clock to lanes
    assign rise_bit = {~rst, frame_valid, frame[39:0]};
    assign fall_bit = {1'b0, frame_valid, frame[79:40]};

    // Note whether a falling edge has seen the reset
    always_ff @(negedge clk) begin
        reset_held <= rst;
    end

    // Each lane is the XNOR of a rising-edge and a falling-edge state flop, and each edge turns
    // its own flop so that the XNOR shows the half due in the coming phase. The pin therefore
    // switches from a flop on one short clock branch through one gate, like the forwarded clock,
    // and only one input of the gate moves at a time, so an unchanged half never glitches.
    for (genvar i = 0; i < LANES; i++) begin : u_lane
        logic fall_hold;
        logic rise_state;
        logic fall_state;

        // Hold the falling half for the low phase
        always_ff @(posedge clk) begin
            fall_hold <= fall_bit[i];
        end

        // Turn the rising-edge flop for the high phase
        // In reset the flop is cleared only at a rising edge that comes before any falling edge
        // of the reset, while the pin may still show anything. Once a falling edge has made the
        // pin 0, the flop keeps the inverse of the falling-edge flop, since clearing it then
        // would drive the pin high for one more phase.
        always_ff @(posedge clk) begin
            if (rst) begin
                rise_state <= reset_held & ~fall_state;
            end else begin
                rise_state <= ~rise_bit[i] ^ fall_state;
            end
        end

        // Turn the falling-edge flop for the low phase
        // In reset the flop takes the inverse of the rising-edge flop rather than a constant, so
        // that the pin is 0 from the first falling edge whatever the lane showed before.
        always_ff @(negedge clk) begin
            if (rst) begin
                fall_state <= ~rise_state;
            end else begin
                fall_state <= ~fall_hold ^ rise_state;
            end
        end

        // Drive the lane from the flops' inverted outputs, which the XNOR takes unchanged
        XNOR2x2_ASAP7_75t_R u_drive (
            .A (~rise_state),
            .B (~fall_state),
            .Y (lane_out[i])
        );
    end

    assign tx_data = lane_out[39:0];
    assign tx_valid = lane_out[40];
    assign tx_fwd_clk = lane_out[41];

endmodule
