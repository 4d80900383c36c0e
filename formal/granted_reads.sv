// The combiner of the wide banks with every read granted, as the writer's proof wide_no_hold shows.
module granted_reads (
    input logic clk,
    input logic rst,
    input logic reset_seen,
    input logic busy,
    input logic rd_req,
    input logic rd_gnt,
    input logic group_open
);

    // The writer of the wide banks never holds a read
    read_granted: assume property (@(posedge clk) disable iff (rst !== 1'b0) !rd_req || rd_gnt);

    // Within a combine a group is open whenever no read is asked for
    open_between_reads: assert property (@(posedge clk) disable iff (rst !== 1'b0) !reset_seen || !busy || rd_req || group_open);

endmodule

bind cpr_combiner granted_reads granted (.*);
