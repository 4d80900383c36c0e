// The writer of the wide banks grants every read, in the environment that the sequencer and the combiner give it.
module read_hold_helpers (
    input logic        clk,
    input logic        rst,
    input logic        reset_seen,
    input logic        take,
    input logic [3:0]  take_peer,
    input logic        comb_busy,
    input logic [3:0]  combine_peer,
    input logic        rd_req,
    input logic        rd_gnt,
    input logic [3:0]  read_peer,
    input logic [15:0] peer_ready,
    input logic [15:0] flag_r,
    input logic        in_packet,
    input logic [3:0]  packet_peer,
    input logic        word_full,
    input logic [3:0]  word_peer
);

    // ENVIRONMENT

    logic busy_before;                 // comb_busy in the last cycle

    always_ff @(posedge clk) begin
        busy_before <= comb_busy && !rst;
    end

    // The sequencer takes only a peer whose flags are both set
    ready_peer_taken: assume property (@(posedge clk) disable iff (rst !== 1'b0) !take || peer_ready[take_peer]);

    // Busy rises only with a take, since the sequencer sets its combining flag only there
    busy_from_take: assume property (@(posedge clk) disable iff (rst !== 1'b0) !comb_busy || take || busy_before);

    // The combiner reads only the peer of its last start, and only until the CORDIC finishes that combine
    read_in_combine: assume property (@(posedge clk) disable iff (rst !== 1'b0)
        !rd_req || (comb_busy && (read_peer == combine_peer)));

    // INVARIANTS

    logic combining;                   // a combine runs and combine_peer names its peer

    assign combining = comb_busy && !take;

    packet_not_ready: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        !reset_seen || !in_packet || !flag_r[packet_peer]);
    combined_peer_not_arriving: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        !reset_seen || !combining || !in_packet || (packet_peer != combine_peer));
    combined_peer_word_written: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        !reset_seen || !combining || !word_full || (word_peer != combine_peer));

    read_never_held: assert property (@(posedge clk) disable iff (rst !== 1'b0) !reset_seen || !rd_req || rd_gnt);

endmodule

bind cpr_est_writer read_hold_helpers helpers (.*);
