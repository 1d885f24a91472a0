// Slice-wide types and helpers

package xdec_pkg;

    localparam logic [2:0] OPCODE_WRITE = 3'd2;
    localparam logic [2:0] OPCODE_RESPONSE = 3'b100;

    // Line hash used by every compare
    function automatic logic [11:0] line_hash(input logic [41:0] line);
        line_hash = line[11:0] ^ line[23:12] ^ line[35:24] ^ {6'b0, line[41:36]};
    endfunction

    // Pick the first request at or after start, wrapping
    function automatic logic [1:0] round_robin(input logic [3:0] request, input logic [1:0] start);
        logic [1:0] index;
        round_robin = start;
        for (int k = 3; k >= 0; k--) begin
            index = start + 2'(k);
            if (request[index]) begin
                round_robin = index;
            end
        end
    endfunction

    // Lowest set bit of 16
    function automatic logic [3:0] lowest_set(input logic [15:0] bits);
        lowest_set = 4'd0;
        for (int k = 15; k >= 0; k--) begin
            if (bits[k]) begin
                lowest_set = 4'(k);
            end
        end
    endfunction

endpackage
