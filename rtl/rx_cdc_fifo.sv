// Receive clock-crossing FIFO

module rx_cdc_fifo (
    input  logic         write_clk,
    input  logic         write_rst,
    input  logic         write_valid,
    input  logic [159:0] write_data,
    input  logic         read_clk,
    input  logic         read_rst,
    input  logic         read_pop,
    output logic         read_valid,
    output logic [159:0] read_data
);

    logic [159:0] storage [8];

    logic [3:0] write_binary;
    logic [3:0] write_gray;
    logic [3:0] write_binary_next;
    logic [3:0] read_gray_sync;
    logic       full;
    logic       write_accept;

    logic [3:0] read_binary;
    logic [3:0] read_gray;
    logic [3:0] read_binary_next;
    logic [3:0] write_gray_sync;
    logic       read_accept;

    // Compare pointers on the write side
    assign full = write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]};
    assign write_accept = write_valid & ~full & ~write_rst;
    assign write_binary_next = write_binary + 4'd1;

    always_ff @(posedge write_clk) begin
        if (write_rst) begin
            write_binary <= '0;
            write_gray <= '0;
        end else if (write_accept) begin
            write_binary <= write_binary_next;
            write_gray <= write_binary_next ^ (write_binary_next >> 1);
        end
    end

    // Write the entry
    always_ff @(posedge write_clk) begin
        if (write_accept) begin
            storage[write_binary[2:0]] <= write_data;
        end
    end

    // Synchronize the pointers
    sync_2ff #(.WIDTH(4)) u_read_gray_sync (
        .clk (write_clk),
        .rst (write_rst),
        .d   (read_gray),
        .q   (read_gray_sync)
    );

    sync_2ff #(.WIDTH(4)) u_write_gray_sync (
        .clk (read_clk),
        .rst (read_rst),
        .d   (write_gray),
        .q   (write_gray_sync)
    );

    // Present the head entry
    assign read_valid = (read_gray != write_gray_sync) & ~read_rst;
    assign read_data = storage[read_binary[2:0]];
    assign read_accept = read_pop & read_valid;
    assign read_binary_next = read_binary + 4'd1;

    always_ff @(posedge read_clk) begin
        if (read_rst) begin
            read_binary <= '0;
            read_gray <= '0;
        end else if (read_accept) begin
            read_binary <= read_binary_next;
            read_gray <= read_binary_next ^ (read_binary_next >> 1);
        end
    end

endmodule
