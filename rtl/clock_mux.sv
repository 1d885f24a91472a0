// Test clock multiplexer

module clock_mux (
    input  logic clk_func,
    input  logic clk_test,
    input  logic test_mode,
    output logic clk_out
);

    logic test_mode_n;

    // Invert the static mode select
    INVx1_ASAP7_75t_R u_mode_invert (
        .A (test_mode),
        .Y (test_mode_n)
    );

    // Keep both clocks on one AND-OR cell so the tree root is one fixed instance
    AO22x2_ASAP7_75t_R u_mux (
        .A1 (clk_func),
        .A2 (test_mode_n),
        .B1 (clk_test),
        .B2 (test_mode),
        .Y  (clk_out)
    );

endmodule
