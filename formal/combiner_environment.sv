// The sequencer's start rule as the combiner of the wide banks sees it, and the combiner's own counting invariants.
module combiner_environment (
    input logic       clk,
    input logic       rst,
    input logic       reset_seen,
    input logic       start,
    input logic       busy,
    input logic       rd_req,
    input logic [6:0] read_word,
    input logic [4:0] groups_sent,
    input logic       group_open,
    input logic       bank_valid,
    input logic       high_valid,
    input logic       word_valid,
    input logic       partial_valid,
    input logic       product_valid,
    input logic       pair_valid,
    input logic       second_pair,
    input logic       grp_valid
);

    // A combine starts only after the CORDIC has finished the previous one, which follows the last group
    start_while_idle: assume property (@(posedge clk) disable iff (rst !== 1'b0) !start || !busy);

    // INVARIANTS

    logic in_flight;                   // some stage holds a group

    assign in_flight = bank_valid || high_valid || word_valid || partial_valid || product_valid || pair_valid || second_pair || grp_valid;

    reads_within_combine: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        !reset_seen || !rd_req || busy);
    one_group_at_a_time: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        !reset_seen || (group_open == in_flight));
    group_leaves_alone: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        !reset_seen || !grp_valid || !(bank_valid || high_valid || word_valid || partial_valid || product_valid || pair_valid || second_pair));
    words_counted: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        !reset_seen || !busy || (read_word == {1'b0, groups_sent, 1'b0} + {4'd0, group_open, 1'b0}));
    idle_without_group: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        !reset_seen || busy || !group_open);

endmodule

bind cpr_combiner combiner_environment environment (.*);
