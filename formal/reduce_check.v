// Both builds start from one state, and every compared signal stays equal.
module reduce_check (
    input         clk,
    input         rst,
    input [559:0] costs,
    input         costs_valid,
    input         first_batch,
    input         last_batch,
    input [9:0]   batch_base,
    input [3:0]   peer
);

    wire trigger;

    miter copies (
        .in_clk         (clk),
        .in_rst         (rst),
        .in_costs       (costs),
        .in_costs_valid (costs_valid),
        .in_first_batch (first_batch),
        .in_last_batch  (last_batch),
        .in_batch_base  (batch_base),
        .in_peer        (peer),
        .trigger        (trigger)
    );

    always @* begin
        if ($initstate) begin
            assume (!trigger);
        end
        builds_equal: assert (!trigger);
    end

endmodule
