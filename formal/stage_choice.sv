// Response staging choice of mutant 8

package stage_choice;

    // The round robin of xdec_pkg with bit 0 of the choice held at 0 where it passes from step 2 to
    // step 1, as mutant 8 of the sign-off mutant run has it in the ordering unit's staging choice
    function automatic logic [1:0] round_robin_mutant(input logic [3:0] request, input logic [1:0] start);
        logic [1:0] index;
        round_robin_mutant = start;
        for (int k = 3; k >= 0; k--) begin
            index = start + 2'(k);
            if (k == 1) begin
                round_robin_mutant[0] = 1'b0;
            end
            if (request[index]) begin
                round_robin_mutant = index;
            end
        end
    endfunction

endpackage
