// STALL_SNOOP patch logic

// The inputs are nets of the release 1.0 layout. Scan flops there have only an inverted output,
// so registers enter as their complements, and the reset enters as the core's inverted reset.
module stall_snoop_logic (
    input  logic [3:0]       port_reset_n,
    input  logic [3:0]       present_n,
    input  logic [3:0]       response_ready_n,
    input  logic [3:0][7:0]  header_count_n,
    input  logic [3:0]       header_credit_n,
    input  logic [3:0]       request_issued_next,
    output logic [3:0]       stall_next,
    input  logic             cfg_reset_n,
    input  logic [3:0]       stall_n,
    input  logic [15:0]      count_n,
    input  logic             access_pending_n,
    input  logic             access_write_n,
    input  logic [11:0]      access_address_n,
    input  logic [15:0]      rdata_core_next,
    output logic [15:0]      count_next,
    output logic [15:0]      read_next
);

    // Flag a head that only rule 3 holds
    // With the head present, no response ready and two header credits, the request issues
    // exactly when rule 3 lets it, so the inverse of the issue register's next state is the hold.
    for (genvar p = 0; p < 4; p++) begin : g_port
        logic [7:0] header_count;
        logic       header_two;

        assign header_count = ~header_count_n[p];
        assign header_two = (header_count >= 8'd2) | ((header_count == 8'd1) & ~header_credit_n[p]);
        assign stall_next[p] = port_reset_n[p] & ~present_n[p] & response_ready_n[p] & header_two
                             & ~request_issued_next[p];
    end

    // Count stall cycles
    logic        stall_any;
    logic [15:0] count;
    logic [11:0] access_address;
    logic        clear;
    logic        read;

    assign stall_any = ~&stall_n;
    assign count = ~count_n;
    assign access_address = ~access_address_n;
    assign clear = ~access_pending_n & ~access_write_n & (access_address == 12'h009);
    assign read = cfg_reset_n & ~access_pending_n & access_write_n;

    always_comb begin
        if (~cfg_reset_n) begin
            count_next = '0;
        end else if (clear) begin
            count_next = {15'd0, stall_any};
        end else if (stall_any & (count != 16'hffff)) begin
            count_next = count + 16'd1;
        end else begin
            count_next = count;
        end
    end

    // Add the count at 0x009 and the new ID low byte at 0x000 to the read data
    // The release read data is 0 at 0x009 and has ID bits 1:0 at 01.
    always_comb begin
        read_next = rdata_core_next;
        if (read & (access_address == 12'h009)) begin
            read_next = rdata_core_next | count;
        end
        if (read & (access_address == 12'h000)) begin
            read_next[1:0] = 2'b10;
        end
    end

endmodule
