// Transmit lane DDR launch

module tx_lane_launch (
    input  logic        clk,
    input  logic        select_clk,
    input  logic        rst,
    input  logic        frame_valid,
    input  logic [79:0] frame,
    output logic        tx_valid,
    output logic [39:0] tx_data,
    output logic        tx_fwd_clk
);

    localparam int LANES = 42;

    logic [LANES-1:0] rise_bit;
    logic [LANES-1:0] fall_bit;
    logic [LANES-1:0] lane_out;
    logic             select_n;

    // Assign frame halves, valid and forwarded clock to lanes
    assign rise_bit = {~rst, frame_valid, frame[39:0]};
    assign fall_bit = {1'b0, frame_valid, frame[79:40]};

    // Invert the select once for every lane
    // The lanes switch on select_clk itself, the core clock ahead of its test clock mux, so both
    // select phases come from one cell each at the root of a short branch.
    INVx8_ASAP7_75t_R u_select_invert (
        .A (select_clk),
        .Y (select_n)
    );

    // Each lane shows a falling-edge flop while the clock is high and a rising-edge flop while it
    // is low, so every mux input is stable for the whole phase that selects it. The rising half is
    // sampled half a cycle after the frame changes, so the frame must come straight from a register.
    for (genvar i = 0; i < LANES; i++) begin : u_lane
        logic rise_hold;
        logic fall_hold;

        // Hold each half for its phase
        always_ff @(negedge clk) begin
            rise_hold <= rise_bit[i];
        end

        always_ff @(posedge clk) begin
            fall_hold <= fall_bit[i];
        end

        // The third product term covers the select crossover, so equal halves never glitch
        AO222x2_ASAP7_75t_R u_mux (
            .A1 (select_clk),
            .A2 (rise_hold),
            .B1 (select_n),
            .B2 (fall_hold),
            .C1 (rise_hold),
            .C2 (fall_hold),
            .Y  (lane_out[i])
        );
    end

    assign tx_data = lane_out[39:0];
    assign tx_valid = lane_out[40];
    assign tx_fwd_clk = lane_out[41];

endmodule
