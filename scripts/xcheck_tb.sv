// Reset unknown-state testbench
`timescale 1ns/1ps

module xcheck_tb;

    localparam int CHECK_CYCLES = 300;
    localparam int CORE_RESET_CYCLES = 16;
    localparam int LINK_RESET_CYCLES = 16;
    localparam int CFG_RESET_CYCLES = 8;

    // Ports of the design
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
    logic         scan_mode = 0;
    logic         scan_en = 0;
    logic [31:0]  scan_in = '0;
    wire  [31:0]  scan_out;

    xdec dut (.*);

    // Run every clock
    // The forwarded clocks have the core clock's period and phases of their own, and the
    // test clock runs too although functional mode leaves it unused.
    initial begin
        #0.5;
        forever #0.5 core_clk = ~core_clk;
    end
    initial begin
        #0.31;
        forever #0.5 rx_fwd_clk0 = ~rx_fwd_clk0;
    end
    initial begin
        #0.77;
        forever #0.5 rx_fwd_clk1 = ~rx_fwd_clk1;
    end
    always #5.0 cfg_clk = ~cfg_clk;
    always #5.0 scan_clk = ~scan_clk;

    // Control outputs, each with its name
    // The falling half of tx_data[15:9] carries the frame's snoop valid and credit fields.
    localparam int CONTROL_BITS = 12 + 3 + 32;
    localparam int FRAME_BITS = 7;
    function automatic logic [CONTROL_BITS-1:0] control_now();
        return {rp3_snp_credit, rp2_snp_credit, rp1_snp_credit, rp0_snp_credit,
                rp3_data_valid, rp2_data_valid, rp1_data_valid, rp0_data_valid,
                rp3_hdr_valid, rp2_hdr_valid, rp1_hdr_valid, rp0_hdr_valid,
                tx_valid, tx_fwd_clk, cfg_ack, scan_out};
    endfunction
    function automatic string control_name(int bit_index);
        string ports [12] = '{"rp0_hdr_valid", "rp1_hdr_valid", "rp2_hdr_valid", "rp3_hdr_valid",
                              "rp0_data_valid", "rp1_data_valid", "rp2_data_valid", "rp3_data_valid",
                              "rp0_snp_credit", "rp1_snp_credit", "rp2_snp_credit", "rp3_snp_credit"};
        if (bit_index < 32) return $sformatf("scan_out[%0d]", bit_index);
        if (bit_index == 32) return "cfg_ack";
        if (bit_index == 33) return "tx_fwd_clk";
        if (bit_index == 34) return "tx_valid";
        return ports[bit_index - 35];
    endfunction

    // Sample the outputs in both halves of every core cycle
    // The forwarded clock's high samples show that the design runs at all.
    int unknown_samples;
    int clock_high_samples;
    int sequence_failures;
    string first_unknown;
    task automatic sample(int cycle, bit low_half);
        logic [CONTROL_BITS-1:0] control = control_now();
        logic [FRAME_BITS-1:0] frame = tx_data[15:9];
        if (!low_half && tx_fwd_clk === 1'b1) clock_high_samples++;
        for (int b = 0; b < CONTROL_BITS; b++) begin
            if ($isunknown(control[b])) begin
                if (unknown_samples == 0) first_unknown = $sformatf("%s is %b in cycle %0d, %s half", control_name(b), control[b], cycle, low_half ? "low" : "high");
                unknown_samples++;
            end
        end
        if (low_half) begin
            for (int b = 0; b < FRAME_BITS; b++) begin
                if ($isunknown(frame[b])) begin
                    if (unknown_samples == 0) first_unknown = $sformatf("tx_data[%0d] (frame bit %0d) is %b in cycle %0d, low half", b + 9, b + 49, frame[b], cycle);
                    unknown_samples++;
                end
            end
        end
    endtask

    // Apply one reset sequence, then watch the outputs with idle inputs
    // Each chosen reset is asserted at once and held for its minimum length, counted in
    // every clock that it must clear. The sequence ends when the last one is released.
    task automatic reset_sequence(string name, bit core, bit rx0, bit rx1, bit cfg);
        $display("xcheck: %s: asserting at %t", name, $realtime);
        @(negedge core_clk);
        fork
            if (core) begin
                rst_core_n = 0;
                fork
                    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
                    repeat (CORE_RESET_CYCLES) @(posedge rx_fwd_clk0);
                    repeat (CORE_RESET_CYCLES) @(posedge rx_fwd_clk1);
                join
                rst_core_n = 1;
            end
            if (rx0) begin
                rst_rx0_n = 0;
                fork
                    repeat (LINK_RESET_CYCLES) @(posedge core_clk);
                    repeat (LINK_RESET_CYCLES) @(posedge rx_fwd_clk0);
                join
                rst_rx0_n = 1;
            end
            if (rx1) begin
                rst_rx1_n = 0;
                fork
                    repeat (LINK_RESET_CYCLES) @(posedge core_clk);
                    repeat (LINK_RESET_CYCLES) @(posedge rx_fwd_clk1);
                join
                rst_rx1_n = 1;
            end
            if (cfg) begin
                rst_cfg_n = 0;
                repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
                rst_cfg_n = 1;
            end
        join
        $display("xcheck: %s: released at %t, checking %0d cycles", name, $realtime, CHECK_CYCLES);
        unknown_samples = 0;
        clock_high_samples = 0;
        first_unknown = "";
        for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
            @(posedge core_clk);
            #0.25;
            sample(cycle, 0);
            @(negedge core_clk);
            #0.25;
            sample(cycle, 1);
        end
        if (unknown_samples != 0) begin
            sequence_failures++;
            $error("xcheck: %s: %0d unknown control samples after release, first: %s", name, unknown_samples, first_unknown);
        end else if (clock_high_samples == 0) begin
            sequence_failures++;
            $error("xcheck: %s: tx_fwd_clk never high after release, so the design does not run", name);
        end else begin
            $display("xcheck: %s: no unknown control output in %0d cycles after release, tx_fwd_clk high in %0d",
                     name, CHECK_CYCLES, clock_high_samples);
        end
    endtask

    // Start from the unknown state and run each sequence of the specification
    initial begin
        $timeformat(-9, 2, " ns", 0);
        sequence_failures = 0;
        #3.0;
        unknown_samples = 0;
        sample(0, 0);
        $display("xcheck: before any reset, %0d of %0d control bits are unknown", unknown_samples, CONTROL_BITS);
        reset_sequence("all resets from power-up", 1, 1, 1, 1);
        reset_sequence("rst_core_n alone", 1, 0, 0, 0);
        reset_sequence("rst_rx0_n alone", 0, 1, 0, 0);
        reset_sequence("rst_rx1_n alone", 0, 0, 1, 0);
        reset_sequence("rst_cfg_n alone", 0, 0, 0, 1);
        reset_sequence("all resets together", 1, 1, 1, 1);
        if (sequence_failures == 0) $display("XCHECK PASS 6 sequences, %0d control bits", CONTROL_BITS + FRAME_BITS);
        else $display("XCHECK FAIL %0d of 6 sequences", sequence_failures);
        $finish;
    end

endmodule
