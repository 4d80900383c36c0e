// The combine path with its read address shown only while a read is asked for, since the writer reads it only then.
module asked_reads (
    input  logic         clk,
    input  logic         rst,
    input  logic         start,
    input  logic [3:0]   peer,
    input  logic         table_sel,
    output logic         rd_req,
    output logic [1:0]   rd_bank,
    output logic [7:0]   rd_addr,
    input  logic         rd_gnt,
    input  logic [511:0] bank_rdata,
    output logic         comb_active,
    output logic         tw_en,
    output logic         tw_table,
    output logic [6:0]   tw_addr,
    output logic [63:0]  tw_data,
    output logic         done
);

    logic [7:0] path_addr;

    combine_to_table path (
        .clk         (clk),
        .rst         (rst),
        .start       (start),
        .peer        (peer),
        .table_sel   (table_sel),
        .rd_req      (rd_req),
        .rd_bank     (rd_bank),
        .rd_addr     (path_addr),
        .rd_gnt      (rd_gnt),
        .bank_rdata  (bank_rdata),
        .comb_active (comb_active),
        .tw_en       (tw_en),
        .tw_table    (tw_table),
        .tw_addr     (tw_addr),
        .tw_data     (tw_data),
        .done        (done)
    );

    assign rd_addr = rd_req ? path_addr : 8'd0;

    (* keep *) logic reset_seen = 1'b0;     // read only by the miter

    always_ff @(posedge clk) begin
        if (rst) begin
            reset_seen <= 1'b1;
        end
    end

    resets_seen_together: assert property (@(posedge clk) path.reset_seen == reset_seen);

endmodule
