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

    logic [WINDOWS-1:0] entry_hit;
    logic [WINDOWS-1:0] entry_choice;
    logic [WINDOWS-1:0] lower_hit;
    logic [WINDOWS-1:0] first_hit;

    // Compare and pick each entry's target by the mask parities
    for (genvar w = 0; w < WINDOWS; w++) begin : u_entry
        logic       above_base;
        logic       below_limit;
        logic [1:0] index;

        assign above_base = address[41:14] >= entry_base[w];
        assign below_limit = address[41:14] <= entry_limit[w];
        assign index = {^(address & entry_mask1[w]), ^(address & entry_mask0[w])};

        always_ff @(posedge clk) begin
            entry_hit[w] <= entry_enable[w] & above_base & below_limit;
            entry_choice[w] <= entry_target[w][index];
        end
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
