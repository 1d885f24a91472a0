// Upstream credit return

module credit_return (
    input  logic            clk,
    input  logic            rst,
    input  logic            link_hold,
    input  logic            enable,

    // Host usage from decode
    input  logic            hdr_received,
    input  logic            write_received,
    input  logic            hdr_dropped,
    input  logic            write_dropped,
    input  logic            req_valid,

    // Free space
    input  logic [5:0]      dispatch_count,
    input  logic [3:0]      slot_taken,
    input  logic [3:0][6:0] free_slots_next,

    // Counts for this cycle's frame
    output logic [2:0]      header_credits,
    output logic [2:0]      line_credits
);

    localparam int DISPATCH_ENTRIES = 32;

    // Credits the host holds, and headers and writes between the pins and their slot
    logic [6:0] header_held;
    logic [6:0] header_inflight;
    logic [7:0] line_held;
    logic [7:0] line_inflight;

    // Register the least free slots over the ports from their next counts, so that the
    // register equals the least of the current counts and the long path ends here
    logic [6:0] least_west;
    logic [6:0] least_east;
    logic [6:0] least_next;
    logic [6:0] least_free;

    assign least_west = (free_slots_next[1] < free_slots_next[0]) ? free_slots_next[1] : free_slots_next[0];
    assign least_east = (free_slots_next[3] < free_slots_next[2]) ? free_slots_next[3] : free_slots_next[2];
    assign least_next = (least_east < least_west) ? least_east : least_west;

    always_ff @(posedge clk) begin
        if (rst) begin
            least_free <= 7'd64;
        end else begin
            least_free <= least_next;
        end
    end

    // Space not yet promised
    logic signed [8:0] header_space;
    logic signed [9:0] line_space;
    logic              granting;

    assign header_space = 9'(DISPATCH_ENTRIES) - 9'(dispatch_count) - 9'(header_held) - 9'(header_inflight);
    assign line_space = 10'(least_free) - 10'(line_held) - 10'(line_inflight);
    assign granting = enable & ~link_hold;
    assign header_credits = (~granting | (header_space <= 0)) ? 3'd0 : ((header_space >= 7) ? 3'd7 : 3'(header_space));
    assign line_credits = (~granting | (line_space <= 0)) ? 3'd0 : ((line_space >= 7) ? 3'd7 : 3'(line_space));

    // Count credits out and usage back. After a receive link reset the host holds none.
    always_ff @(posedge clk) begin
        if (rst) begin
            header_held <= 7'd0;
            header_inflight <= 7'd0;
            line_held <= 8'd0;
            line_inflight <= 8'd0;
        end else begin
            if (link_hold) begin
                header_held <= 7'd0;
                line_held <= 8'd0;
            end else begin
                header_held <= header_held + 7'(header_credits) - 7'(hdr_received);
                line_held <= line_held + 8'(line_credits) - 8'(write_received);
            end
            header_inflight <= header_inflight + 7'(hdr_received) - 7'(req_valid) - 7'(hdr_dropped);
            line_inflight <= line_inflight + 8'(write_received) - 8'(|slot_taken) - 8'(write_dropped);
        end
    end

endmodule
