// A wide bank whose read differs from the expected pattern in any bit sets the fail flags of both its peers' banks.
module bist_flag_helpers (
    input logic         clk,
    input logic         rst,
    input logic         start,
    input logic         check_bank,
    input logic         check_one,
    input logic [511:0] bank_rdata,
    input logic [9:0]   fail
);

    logic [3:0] read_differs;          // per wide bank, in a check cycle
    logic       armed = 1'b0;          // a cycle has passed, so the records below hold
    logic [3:0] differed;
    logic [7:0] fail_before;

    always_comb begin
        for (int m = 0; m < 4; m++) begin
            read_differs[m] = check_bank && (bank_rdata[128*m +: 128] != {128{check_one}});
        end
    end

    always_ff @(posedge clk) begin
        armed <= 1'b1;
        differed <= (rst || start) ? 4'd0 : read_differs;
        fail_before <= fail[7:0];
    end

    logic [3:0] flags_set;
    logic [3:0] flags_kept;

    always_comb begin
        for (int m = 0; m < 4; m++) begin
            flags_set[m] = !differed[m] || (fail[2*m] && fail[2*m+1]);
            flags_kept[m] = differed[m] || (fail[2*m +: 2] & ~fail_before[2*m +: 2]) == 2'b00;
        end
    end

    differing_read_sets_both_flags: assert property (@(posedge clk) disable iff (rst !== 1'b0) !armed || (&flags_set));
    matching_read_sets_no_flag: assert property (@(posedge clk) disable iff (rst !== 1'b0) !armed || (&flags_kept));

endmodule

bind cpr_mbist bist_flag_helpers helpers (.*);
