// Response staging at one port channel
//
// A port channel asks for staging while it holds a response whose header is not staged, and it
// keeps asking, with the same head response, until the ordering unit grants it: a queued response
// leaves only through an issue, and only a staged response issues. The staged header stays with
// the head response until that response issues, and the header that the port sends for it is the
// one staged at the grant. The proof is by induction on the port channel as written. It takes
// from stage_grant.sv that a grant comes only while the port asks, and from the tracker's size that
// a full response queue, which holds all 16 entries, gets no further response.

module stage_hold (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic        push,
    input  logic        need,
    input  logic        grant,
    input  logic [63:0] header,
    input  logic [3:0]  head_entry,
    input  logic        fresh,
    input  logic        ready,
    input  logic        issue,
    input  logic [4:0]  count,
    input  logic [3:0]  read,
    input  logic [3:0]  write,
    input  logic [63:0] stage,
    input  logic        issued,
    input  logic        rp_hdr_valid,
    input  logic [63:0] rp_hdr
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

    // Assume functional mode, a grant only while the port asks, and no push into a full queue
    always_comb begin
        assume (!scan_en);
        assume (!grant || need);
        assume (!(push && count == 5'd16));
    end

    // Record each grant's header and head entry
    logic        passed;
    logic [3:0]  passed_entry;
    logic        staged_any;
    logic [63:0] staged_header;
    logic [3:0]  staged_entry;

    always_ff @(posedge clk) begin
        passed <= !rst && need && !grant;
        passed_entry <= head_entry;
        if (rst) begin
            staged_any <= 1'b0;
        end else if (grant) begin
            staged_any <= 1'b1;
        end
        if (grant) begin
            staged_header <= header;
            staged_entry <= head_entry;
        end
    end

    // Check the port's side of the staging
    always_comb begin
        if (started) begin
            if (passed) begin
                assert (need);
                assert (head_entry == passed_entry);
            end
            assert (count <= 5'd16);
            assert (4'(write - read) == count[3:0]);
            if (ready) begin
                assert (fresh);
            end
            if (fresh) begin
                assert (staged_any);
                assert (count != 5'd0);
                assert (head_entry == staged_entry);
                assert (stage == staged_header);
            end
            if (issue) begin
                assert (ready);
            end
            if (issued) begin
                assert (rp_hdr_valid);
                assert (rp_hdr == staged_header);
            end
        end
    end

endmodule

bind port_channel stage_hold u_stage_hold (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .push         (response_here),
    .need         (response_stage_need),
    .grant        (response_stage_grant),
    .header       (response_header),
    .head_entry   (response_head_entry),
    .fresh        (response_fresh),
    .ready        (response_ready),
    .issue        (response_issue),
    .count        (response_count),
    .read         (response_read),
    .write        (response_write),
    .stage        (response_stage),
    .issued       (response_issued),
    .rp_hdr_valid (rp_hdr_valid),
    .rp_hdr       (rp_hdr)
);
