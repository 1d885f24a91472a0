// Metal revision of the ID register
//
// Each bit of the metal revision comes from a tie cell of its value, with a tie cell of the other
// value beside it whose output is left open. Both cells are instantiated library cells under keep,
// so synthesis reads the driving one as an input of the read data logic and never folds its
// constant into that logic, and the layout places each pair beside the read data register of its
// bit. A metal-only change steps a bit by moving the read logic's input from one cell of the pair
// to the other.

module metal_revision #(
    parameter logic [3:0] VALUE = 4'h0
) (
    output logic [3:0] value
);

    for (genvar b = 0; b < 4; b++) begin : g_bit
        logic tie_high;
        logic tie_low;

        (* keep *) TIEHIx1_ASAP7_75t_L u_high (.H(tie_high));
        (* keep *) TIELOx1_ASAP7_75t_L u_low (.L(tie_low));

        assign value[b] = VALUE[b] ? tie_high : tie_low;
    end

endmodule
