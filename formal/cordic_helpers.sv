// Counting invariants that make the group counter check inductive.
module cordic_helpers (
    input logic       clk,
    input logic       rst,
    input logic       reset_seen,
    input logic       combine_open,
    input logic       done,
    input logic       entry_valid,
    input logic       half_valid,
    input logic       back_valid,
    input logic [4:0] group,
    input logic [5:0] groups_left
);

    logic [5:0] in_loop;               // groups taken and not yet finished

    assign in_loop = 6'(entry_valid) + 6'(half_valid) + 6'(back_valid);

    groups_counted: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        !reset_seen || !combine_open || done || ((groups_left <= 6'd32) && ({1'b0, group} + in_loop + groups_left == 6'd32)));
    empty_between_combines: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        !reset_seen || (combine_open && !done) || ((group == 5'd0) && (in_loop == 6'd0) && (groups_left == 6'd0)));

endmodule

bind cpr_cordic cordic_helpers helpers (.*);
