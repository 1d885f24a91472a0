// Address window decoder

module window_decode #(
    parameter int WINDOWS = 4
) (
    input  logic                     clk,
    input  logic [41:0]              address,
    input  logic [WINDOWS-1:0]       entry_enable,
    input  logic [WINDOWS-1:0][27:0] entry_base,
    input  logic [WINDOWS-1:0][27:0] entry_limit,
    input  logic [WINDOWS-1:0][41:0] entry_mask0,
    input  logic [WINDOWS-1:0][41:0] entry_mask1,
    input  logic [WINDOWS-1:0][3:0]  entry_target,
    output logic                     hit,
    output logic                     target
);

    logic [WINDOWS-1:0] above_high;
    logic [WINDOWS-1:0] above_low;
    logic [WINDOWS-1:0] below_high;
    logic [WINDOWS-1:0] below_low;
    logic [WINDOWS-1:0] entry_hit;
    logic [WINDOWS-1:0] entry_choice;
    logic [WINDOWS-1:0] lower_hit;
    logic [WINDOWS-1:0] first_hit;

    // Compare each bound in two halves of 14 bits and pick each entry's target by the mask
    // parities. The halves are joined after the register to shorten the compare cycle.
    for (genvar w = 0; w < WINDOWS; w++) begin : u_entry
        logic       base_high_greater;
        logic       base_high_equal;
        logic       base_low_covered;
        logic       limit_high_less;
        logic       limit_high_equal;
        logic       limit_low_covered;
        logic [1:0] index;

        assign base_high_greater = address[41:28] > entry_base[w][27:14];
        assign base_high_equal = address[41:28] == entry_base[w][27:14];
        assign base_low_covered = address[27:14] >= entry_base[w][13:0];
        assign limit_high_less = address[41:28] < entry_limit[w][27:14];
        assign limit_high_equal = address[41:28] == entry_limit[w][27:14];
        assign limit_low_covered = address[27:14] <= entry_limit[w][13:0];
        assign index = {^(address & entry_mask1[w]), ^(address & entry_mask0[w])};

        always_ff @(posedge clk) begin
            above_high[w] <= entry_enable[w] & base_high_greater;
            above_low[w] <= entry_enable[w] & base_high_equal & base_low_covered;
            below_high[w] <= limit_high_less;
            below_low[w] <= limit_high_equal & limit_low_covered;
            entry_choice[w] <= entry_target[w][index];
        end

        assign entry_hit[w] = (above_high[w] | above_low[w]) & (below_high[w] | below_low[w]);
    end

    // Let the lowest-numbered hit win
    assign lower_hit[0] = 1'b0;

    for (genvar w = 1; w < WINDOWS; w++) begin : u_lower
        assign lower_hit[w] = |entry_hit[w-1:0];
    end

    assign first_hit = entry_hit & ~lower_hit;
    assign hit = |entry_hit;
    assign target = |(first_hit & entry_choice);

endmodule
