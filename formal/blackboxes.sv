// Views of the SRAM macros and the kit's clock gate for the property proofs
// The macros' outputs are left undriven, and the proof script makes them free inputs, so the
// properties proved with these views hold whatever the macros read.


module fakeram7_64x256 (
    input  logic         clk,
    input  logic         ce_in,
    input  logic         we_in,
    input  logic [5:0]   addr_in,
    input  logic [255:0] wd_in,
    output logic [255:0] rd_out
);
endmodule


module fakeregfile_128x64 (
    input  logic        wclk,
    input  logic        rclk,
    input  logic        wen_in,
    input  logic        ren_in,
    input  logic [6:0]  waddr_in,
    input  logic [6:0]  raddr_in,
    input  logic [63:0] wdata_in,
    input  logic [63:0] wmask_in,
    output logic [63:0] rdata_out
);
endmodule

// The kit's clock gate, modelled in clock_gate_model.v
(* blackbox *)
module ICGx1_ASAP7_75t_R (
    input  logic CLK,
    input  logic ENA,
    input  logic SE,
    output logic GCLK
);
endmodule

// A check that the clock alternates at every step of the proof, modelled in clock_gate_model.v
(* blackbox *)
module clock_alternates (
    input  logic clk
);
endmodule

// The kit's logic cells that the RTL instantiates, for the input cone check, which does not
// trace through them
(* blackbox *)
module INVx1_ASAP7_75t_R (
    input  logic A,
    output logic Y
);
endmodule

(* blackbox *)
module AO22x2_ASAP7_75t_R (
    input  logic A1,
    input  logic A2,
    input  logic B1,
    input  logic B2,
    output logic Y
);
endmodule

(* blackbox *)
module XNOR2x2_ASAP7_75t_R (
    input  logic A,
    input  logic B,
    output logic Y
);
endmodule


// The kit's tie cells, which give the metal revision bits of ID
module TIEHIx1_ASAP7_75t_L (
    output logic H
);
    assign H = 1'b1;
endmodule


module TIELOx1_ASAP7_75t_L (
    output logic L
);
    assign L = 1'b0;
endmodule
