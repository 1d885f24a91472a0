// Response staging choice of the ordering unit
//
// A port asks for staging while its head response has no staged header, and its request stays
// raised until it is granted (stage_hold.sv proves this of the port channel). Under that rule the
// choice grants one port a cycle, only a port that asks, and every port that asks by the fourth
// cycle of its request. The staged header is built from the granted port's own head entry, and a
// tracker entry's fields stay fixed from its response until it is freed, so a later grant stages
// the same header. All of this holds for the ordering unit as written and with mutant 8's choice.
// Only the unit as written grants in every cycle in which a port asks.

module stage_grant (
    input  logic              clk,
    input  logic              rst,
    input  logic              scan_en,
    input  logic [3:0]        need,
    input  logic [3:0]        grant,
    input  logic [1:0]        pointer,
    input  logic [3:0]        stage_head,
    input  logic [3:0][3:0]   head_entry,
    input  logic [15:0]       entry_valid,
    input  logic [15:0]       entry_responded,
    input  logic [15:0][1:0]  entry_port,
    input  logic [15:0][41:0] entry_addr,
    input  logic [15:0][11:0] entry_tag,
    input  logic [15:0][1:0]  entry_result
);

    // Reset at the first edge
    logic started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    always_comb begin
        if (!started) begin
            assume (rst);
        end
    end

    // Assume functional mode
    always_comb begin
        assume (!scan_en);
    end

    // Count the edges at which each port asked and was passed over
    logic [3:0][1:0] waited;
    logic [3:0]      passed;

    always_ff @(posedge clk) begin
        for (int p = 0; p < 4; p++) begin
            passed[p] <= !rst && need[p] && !grant[p];
            if (rst || !need[p] || grant[p]) begin
                waited[p] <= 2'd0;
            end else if (waited[p] != 2'd3) begin
                waited[p] <= waited[p] + 2'd1;
            end
        end
    end

    // Keep a passed-over port asking
    always_comb begin
        if (started) begin
            for (int p = 0; p < 4; p++) begin
                if (passed[p]) begin
                    assume (need[p]);
                end
            end
        end
    end

    // Check the grants
    always_comb begin
        if (started) begin
            assert ((grant & (grant - 4'd1)) == 4'd0);
            assert ((grant & ~need) == 4'd0);
            for (int p = 0; p < 4; p++) begin
                if (grant[p]) begin
                    assert (stage_head == head_entry[p]);
                end

                // A port passed over w times lies at most 3 - w places after the pointer, so
                // after three it is the pointer's own port and is granted
`ifndef BOUND_ONLY
                if (waited[p] != 2'd0) begin
                    assert (2'(p - pointer) <= 2'd3 - waited[p]);
                end
                if (passed[p]) begin
                    assert (waited[p] != 2'd0);
                end
`endif
                if (need[p] && waited[p] == 2'd3) begin
                    assert (grant[p]);
                end
            end
`ifndef SKIP_EVERY_CYCLE
            if (need != 4'd0) begin
                assert (grant != 4'd0);
            end
`endif
        end
    end

    // Reach a wait of three edges at port 3
    always_comb begin
        cover (started && !rst && waited[3] == 2'd3 && grant[3]);
    end

    // Check that an answered entry keeps its fields until it is freed
    logic [15:0]       kept;
    logic [15:0][1:0]  last_port;
    logic [15:0][41:0] last_addr;
    logic [15:0][11:0] last_tag;
    logic [15:0][1:0]  last_result;

    always_ff @(posedge clk) begin
        kept <= rst ? 16'd0 : entry_valid & entry_responded;
        last_port <= entry_port;
        last_addr <= entry_addr;
        last_tag <= entry_tag;
        last_result <= entry_result;
    end

    always_comb begin
        if (started) begin
            for (int e = 0; e < 16; e++) begin
                if (kept[e]) begin
                    assert (entry_port[e] == last_port[e]);
                    assert (entry_addr[e] == last_addr[e]);
                    assert (entry_tag[e] == last_tag[e]);
                    assert (entry_result[e] == last_result[e]);
                end
            end
        end
    end

endmodule

bind ordering stage_grant u_stage_check (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .need            (response_stage_need),
    .grant           (response_stage_grant),
    .pointer         (stage_pointer),
    .stage_head      (stage_head),
    .head_entry      (response_head_entry),
    .entry_valid     (entry_valid),
    .entry_responded (entry_responded),
    .entry_port      (entry_port),
    .entry_addr      (entry_addr),
    .entry_tag       (entry_tag),
    .entry_result    (entry_result)
);
