// The combiner's read spacing and the register block's drain check, as the writer of the wide banks sees them.
module word_environment (
    input logic clk,
    input logic rst,
    input logic rd_req,
    input logic rd_gnt,
    input logic bist_busy,
    input logic bist_hold,
    input logic pkt_active
);

    logic read_fired = 1'b0;           // a read was granted in the last cycle

    always_ff @(posedge clk) begin
        read_fired <= rd_req && rd_gnt && !rst;
    end

    // The combiner reads at most every other cycle (its check reads_every_other_cycle), so a word that a
    // read holds back is written in the next cycle
    reads_spaced: assume property (@(posedge clk) disable iff (rst !== 1'b0) !(read_fired && rd_req && rd_gnt));

    // The register block starts BIST only while the writer reports no packet activity
    bist_start_drained: assume property (@(posedge clk) disable iff (rst !== 1'b0) !(bist_busy && !bist_hold) || !pkt_active);

endmodule

bind cpr_est_writer word_environment environment (.*);
