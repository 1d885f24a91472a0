// Snoop queue of one root port

module snoop_ingress (
    input  logic        clk,
    input  logic        rst,

    // Root port
    input  logic        rp_snp_valid,
    input  logic [63:0] rp_snp,
    output logic        rp_snp_credit,

    // Queue head
    output logic        head_valid,
    output logic [41:0] head_addr,
    output logic [2:0]  head_opcode,
    output logic [11:0] head_tag,
    input  logic        pop
);

    localparam int DEPTH = 4;

    // Input register under the pins
    logic        in_valid;
    logic [56:0] in_snoop;

    always_ff @(posedge clk) begin
        if (rst) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= rp_snp_valid;
        end
    end

    always_ff @(posedge clk) begin
        in_snoop <= rp_snp[56:0];
    end

    // Queue
    logic [DEPTH-1:0][56:0] queue;
    logic [1:0]             read_pointer;
    logic [1:0]             write_pointer;
    logic [2:0]             count;
    logic                   push;
    logic                   take;
    logic [56:0]            head;

    assign push = in_valid & (count != 3'(DEPTH));
    assign take = pop & (count != 3'd0);

    always_ff @(posedge clk) begin
        if (rst) begin
            read_pointer <= 2'd0;
            write_pointer <= 2'd0;
            count <= 3'd0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (take) begin
                read_pointer <= read_pointer + 2'd1;
            end
            count <= count + 3'(push) - 3'(take);
        end
    end

    always_ff @(posedge clk) begin
        if (push) begin
            queue[write_pointer] <= in_snoop;
        end
    end

    // Show the arriving snoop as the head while the queue is empty, so its check starts at once
    assign head_valid = (count != 3'd0) | in_valid;
    assign head = (count != 3'd0) ? queue[read_pointer] : in_snoop;
    assign head_addr = head[41:0];
    assign head_opcode = head[44:42];
    assign head_tag = head[56:45];

    // Grant one credit per free entry, one a cycle
    logic [2:0] credits_owed;

    always_ff @(posedge clk) begin
        if (rst) begin
            credits_owed <= 3'(DEPTH);
            rp_snp_credit <= 1'b0;
        end else begin
            credits_owed <= credits_owed + 3'(take) - 3'(credits_owed != 3'd0);
            rp_snp_credit <= credits_owed != 3'd0;
        end
    end

endmodule
