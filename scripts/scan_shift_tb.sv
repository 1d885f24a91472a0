// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

    `include "scan_chains.svh"

    localparam int EXTRA_BITS = 160;
    localparam real HALF_PERIOD = 5.0;

    // Ports of the netlist
    logic         rx_fwd_clk0 = 0;
    logic         rx_fwd_clk1 = 0;
    logic         rx0_valid = 0;
    logic [79:0]  rx0_data = '0;
    logic         rx1_valid = 0;
    logic [79:0]  rx1_data = '0;
    wire          tx_fwd_clk;
    wire          tx_valid;
    wire  [39:0]  tx_data;
    logic         core_clk = 0;
    wire          rp0_hdr_valid, rp1_hdr_valid, rp2_hdr_valid, rp3_hdr_valid;
    wire  [63:0]  rp0_hdr, rp1_hdr, rp2_hdr, rp3_hdr;
    wire          rp0_data_valid, rp1_data_valid, rp2_data_valid, rp3_data_valid;
    wire  [255:0] rp0_data, rp1_data, rp2_data, rp3_data;
    wire          rp0_snp_credit, rp1_snp_credit, rp2_snp_credit, rp3_snp_credit;
    logic         rp0_hdr_credit = 0, rp1_hdr_credit = 0, rp2_hdr_credit = 0, rp3_hdr_credit = 0;
    logic         rp0_data_credit = 0, rp1_data_credit = 0, rp2_data_credit = 0, rp3_data_credit = 0;
    logic         rp0_snp_valid = 0, rp1_snp_valid = 0, rp2_snp_valid = 0, rp3_snp_valid = 0;
    logic [63:0]  rp0_snp = '0, rp1_snp = '0, rp2_snp = '0, rp3_snp = '0;
    logic         cfg_clk = 0;
    logic         cfg_req = 0;
    logic         cfg_write = 0;
    logic [11:0]  cfg_addr = '0;
    logic [31:0]  cfg_wdata = '0;
    wire          cfg_ack;
    wire  [31:0]  cfg_rdata;
    logic         rst_core_n = 1;
    logic         rst_rx0_n = 1;
    logic         rst_rx1_n = 1;
    logic         rst_cfg_n = 1;
    logic         scan_clk = 0;
    logic         scan_mode = 1;
    logic         scan_en = 1;
    logic [31:0]  scan_in = '0;
    wire  [31:0]  scan_out;

    xdec dut (.*);

    // Size the run from the longest chain
    function automatic int longest();
        int result = 0;
        for (int c = 0; c < CHAIN_COUNT; c++) begin
            if (CHAIN_LENGTH[c] > result) result = CHAIN_LENGTH[c];
        end
        return result;
    endfunction

    localparam int SHIFTS = longest() + EXTRA_BITS;

    // Draw a pattern of its own for each chain
    // A xorshift sequence seeded by the chain index, so that two chains swapped at their
    // outputs or joined to each other show different bits.
    bit pattern [CHAIN_COUNT][SHIFTS];
    initial begin
        for (int c = 0; c < CHAIN_COUNT; c++) begin
            automatic int unsigned state = 32'h9e37_79b9 ^ (c * 32'h0101_0101 + 1);
            for (int k = 0; k < SHIFTS; k++) begin
                state ^= state << 13;
                state ^= state >> 17;
                state ^= state << 5;
                pattern[c][k] = state[7];
            end
        end
    end

    // Run the test clock
    // scan_clk rises at 10 k + 5 ns and falls at 10 k + 10 ns. Bit k is applied at 10 k + 1 ns,
    // so the rising edge k and the falling edge k both take it, and the sample taken just
    // before edge m of a chain's own kind shows bit m - length.
    always #(HALF_PERIOD) scan_clk = ~scan_clk;

    logic observed [CHAIN_COUNT][SHIFTS];
    initial begin
        $timeformat(-6, 2, " us", 0);
        for (int m = 0; m < SHIFTS; m++) begin
            #1.0;
            for (int c = 0; c < CHAIN_COUNT; c++) begin
                scan_in[c] = pattern[c][m];
            end
            #3.0;
            for (int c = 0; c < CHAIN_COUNT; c++) begin
                if (!CHAIN_FALL[c]) observed[c][m] = scan_out[c];
            end
            #5.0;
            for (int c = 0; c < CHAIN_COUNT; c++) begin
                if (CHAIN_FALL[c]) observed[c][m] = scan_out[c];
            end
            #1.0;
            if (m % 200 == 0) $display("scan sim: shift %0d of %0d at %t", m, SHIFTS, $realtime);
        end
        check();
        $finish;
    end

    // Compare every chain's output with its pattern, delayed by its length
    task automatic check();
        int failed = 0;
        for (int c = 0; c < CHAIN_COUNT; c++) begin
            int length = CHAIN_LENGTH[c];
            int first_known = -1;
            int invert = CHAIN_INVERT[c];
            int wrong = 0;
            int first_wrong = -1;
            for (int m = 0; m < SHIFTS; m++) begin
                if (first_known < 0 && !$isunknown(observed[c][m])) first_known = m;
            end
            if (invert < 0 && length < SHIFTS && !$isunknown(observed[c][length])) begin
                invert = observed[c][length] ^ pattern[c][0];
            end
            for (int m = length; m < SHIFTS; m++) begin
                if ($isunknown(observed[c][m]) || observed[c][m] !== (pattern[c][m - length] ^ invert[0])) begin
                    wrong++;
                    if (first_wrong < 0) first_wrong = m;
                end
            end
            if (first_known != length || wrong != 0) begin
                failed++;
                $error("scan sim: chain %0d (%0d flops, %s edge): output first known at shift %0d, %0d of %0d bits wrong from shift %0d",
                       c, length, CHAIN_FALL[c] ? "falling" : "rising", first_known, wrong, SHIFTS - length, first_wrong);
            end else begin
                $display("scan sim: chain %0d (%0d flops, %s edge, %s): %0d bits seen after exactly %0d shifts",
                         c, length, CHAIN_FALL[c] ? "falling" : "rising", invert ? "inverted" : "true",
                         SHIFTS - length, length);
            end
        end
        if (failed == 0) $display("SCAN PASS %0d chains", CHAIN_COUNT);
        else $display("SCAN FAIL %0d of %0d chains", failed, CHAIN_COUNT);
    endtask

endmodule
