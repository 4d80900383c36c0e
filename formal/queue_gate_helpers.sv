// A register behind a gate of the power-recovery level changes only in a
// cycle after the gate's enable was high.
module queue_gate_helpers (
    input logic        clk,
    input logic        rst,
    input logic        queue_active,
    input logic        out_valid,
    input logic        spare_valid,
    input logic [63:0] out_beat,
    input logic [63:0] spare_beat
);

    logic         past_valid = 1'b0;
    logic         was_open;
    logic [129:0] was_queue;

    always_ff @(posedge clk) begin
        past_valid <= 1'b1;
        was_open <= queue_active || rst;
        was_queue <= {out_valid, spare_valid, out_beat, spare_beat};
    end

    always_comb begin
        if (past_valid && !was_open) begin
            queue_held_while_shut: assert ({out_valid, spare_valid, out_beat, spare_beat} == was_queue);
        end
    end

endmodule

bind cpr_result queue_gate_helpers helpers (.*);
