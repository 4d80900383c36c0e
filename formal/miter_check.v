// Both copies start from one state in reset, and every compared signal stays equal.
module miter_check (
    input clk,
    input rst
);

    wire trigger;
    wire reset_seen;

    miter copies (
        .in_clk          (clk),
        .in_rst          (rst),
        .gold_reset_seen (reset_seen),
        .trigger         (trigger)
    );

    // The copies' own checks wait for a reset, so every later step must follow one
    always @* begin
        if ($initstate) begin
            assume (rst);
            assume (!trigger);
        end else begin
            after_reset: assert (reset_seen);
        end
        copies_equal: assert (!trigger);
    end

endmodule
