// A register behind a gate of the power-recovery level changes only in a
// cycle after the gate's enable was high.
module count_gate_helpers (
    input logic        clk,
    input logic        rst,
    input logic        count_active,
    input logic [31:0] packets_q,
    input logic [31:0] errors_q,
    input logic [31:0] results_q
);

    logic        past_valid = 1'b0;
    logic        was_open;
    logic [95:0] was_counts;

    always_ff @(posedge clk) begin
        past_valid <= 1'b1;
        was_open <= count_active || rst;
        was_counts <= {packets_q, errors_q, results_q};
    end

    always_comb begin
        if (past_valid && !was_open) begin
            counts_held_while_shut: assert ({packets_q, errors_q, results_q} == was_counts);
        end
    end

endmodule

bind cpr_regs count_gate_helpers helpers (.*);
