// A forward packet in progress has cleared the mark of its own peer.
module writer_helpers (
    input logic        clk,
    input logic        rst,
    input logic        reset_seen,
    input logic        in_packet,
    input logic        packet_dir,
    input logic [3:0]  packet_peer,
    input logic [15:0] flag_v,
    input logic [15:0] v_cleared_by_bad_end
);

    logic [15:0] unmarked_v;           // compared between the copies where V may be read

    assign unmarked_v = flag_v & ~v_cleared_by_bad_end;

    forward_packet_unmarked: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        !reset_seen || !in_packet || packet_dir || !v_cleared_by_bad_end[packet_peer]);

endmodule

bind cpr_est_writer writer_helpers helpers (.*);
