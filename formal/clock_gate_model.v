// Formal models that the property proofs read with the Verilog front end
//
// The kit's clock gate as the kit's cell model gives it: the enable passes a latch that is open
// while the clock is low, and the gated clock is the clock and the latched enable.
module ICGx1_ASAP7_75t_R (
    input  CLK,
    input  ENA,
    input  SE,
    output GCLK
);

    reg enable_latch;

    always @* begin
        if (!CLK) begin
            enable_latch = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule

// The same gate with its clock inverted at the pin CLK, as mutant 16 has it
module icg_inverted_clock (
    input  CLK,
    input  ENA,
    input  SE,
    output GCLK
);

    ICGx1_ASAP7_75t_R u_icg (
        .CLK  (!CLK),
        .ENA  (ENA),
        .SE   (SE),
        .GCLK (GCLK)
    );

endmodule

// The clock takes the other value at every step of the proof, so that each step is one phase
module clock_alternates (
    input clk
);

    reg last;

    always @($global_clock) begin
        last <= clk;
    end

    always @* begin
        if (!$initstate) begin
            assume (clk != last);
        end
    end

endmodule
