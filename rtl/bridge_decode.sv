// Host bridge range decoder

module bridge_decode (
    input  logic             clk,
    input  logic [41:0]      address,
    input  logic [3:0]       range_enable,
    input  logic [3:0][27:0] range_base,
    input  logic [3:0][27:0] range_limit,
    input  logic [3:0][41:0] range_mask0,
    input  logic [3:0][41:0] range_mask1,
    input  logic [3:0][3:0]  range_target,
    output logic             hit,
    output logic             port_select
);

    // Four ranges in the same form as the windows
    window_decode #(.WINDOWS(4)) u_ranges (
        .clk          (clk),
        .address      (address),
        .entry_enable (range_enable),
        .entry_base   (range_base),
        .entry_limit  (range_limit),
        .entry_mask0  (range_mask0),
        .entry_mask1  (range_mask1),
        .entry_target (range_target),
        .hit          (hit),
        .target       (port_select)
    );

endmodule
