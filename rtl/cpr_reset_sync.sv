// Core reset synchroniser on both edges of rst_n, bypassed in test mode.

module cpr_reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic rst
);

    logic stage1_q;
    logic stage2_q;

    // These two flops have no reset of their own and stay out of the scan chains.
    always_ff @(posedge clk) begin
        stage1_q <= rst_n;
        stage2_q <= stage1_q;
    end

    logic functional;

    // Kit cells, so that test_mode = 0 blocks rst_n by a constant in the gate.
    INVx1_ASAP7_75t_R u_bypass_select (
        .A (test_mode),
        .Y (functional)
    );

    AOI22x1_ASAP7_75t_R u_bypass (
        .A1 (test_mode),
        .A2 (rst_n),
        .B1 (functional),
        .B2 (stage2_q),
        .Y  (rst)
    );

endmodule
