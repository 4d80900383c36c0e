// The combiner and the CORDIC joined as in the top, from the bank reads to the phase table writes.
module combine_to_table (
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

    logic        grp_valid;
    logic        grp_ready;
    logic [34:0] grp_i;
    logic [34:0] grp_q;

    cpr_combiner u_comb (
        .clk         (clk),
        .rst         (rst),
        .start       (start),
        .peer        (peer),
        .rd_req      (rd_req),
        .rd_bank     (rd_bank),
        .rd_addr     (rd_addr),
        .rd_gnt      (rd_gnt),
        .bank_rdata  (bank_rdata),
        .grp_valid   (grp_valid),
        .grp_ready   (grp_ready),
        .grp_i       (grp_i),
        .grp_q       (grp_q),
        .comb_active (comb_active)
    );

    cpr_cordic u_cordic (
        .clk       (clk),
        .rst       (rst),
        .grp_valid (grp_valid),
        .grp_ready (grp_ready),
        .grp_i     (grp_i),
        .grp_q     (grp_q),
        .start     (start),
        .peer      (peer),
        .table_sel (table_sel),
        .tw_en     (tw_en),
        .tw_table  (tw_table),
        .tw_addr   (tw_addr),
        .tw_data   (tw_data),
        .done      (done)
    );

    // CHECKS
    // The checks wait for the first reset, as the units' own checks do

    (* keep *) logic reset_seen = 1'b0;     // read only by the miter

    always_ff @(posedge clk) begin
        if (rst) begin
            reset_seen <= 1'b1;
        end
    end

    resets_seen_together: assert property (@(posedge clk)
        (u_comb.reset_seen == reset_seen) && (u_cordic.reset_seen == reset_seen));

    // While the combiner reads, its groups sent and the CORDIC's groups still to come make one combine
    groups_shared: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        !reset_seen || !u_comb.busy || (u_cordic.combine_open && (6'(u_comb.groups_sent) + u_cordic.groups_left == 6'd32)));

    // The shared clock gate closes only with both units at rest, where the registers would hold without it
    units_at_rest_when_gated: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        !reset_seen || comb_active || !(u_comb.grp_valid || u_comb.group_open || u_comb.rd_req || u_cordic.entry_valid
        || u_cordic.half_valid || u_cordic.back_valid || tw_en || done));

endmodule
