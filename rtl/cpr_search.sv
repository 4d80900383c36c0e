// Lattice search of one peer's phases over 1,024 range hypotheses, LANES at a time.
module cpr_search #(
    parameter int LANES = 16
) (
    input  logic         clk,
    input  logic         rst,

    input  logic         start,
    input  logic         table_sel,
    input  logic [3:0]   peer,
    output logic         search_free,
    output logic         table_released,
    output logic         search_late,     // at most 13 batches left to issue
    output logic         search_busy,
    output logic         lanes_active,

    input  logic [511:0] offsets,         // A_g at [16g+15:16g]
    input  logic [511:0] slopes,          // K_g at [16g+15:16g]

    input  logic         tw_en,
    input  logic         tw_table,
    input  logic [6:0]   tw_addr,
    input  logic [63:0]  tw_data,
    input  logic         ahb_rd_en,
    input  logic         ahb_rd_table,
    input  logic [6:0]   ahb_rd_addr,
    output logic [63:0]  ahb_rd_data,
    output logic [1:0]   table_ce,
    output logic [1:0]   table_we,
    output logic [13:0]  table_addr,      // table t at [7t+6:7t]
    output logic [63:0]  table_wdata,
    input  logic [127:0] table_rdata,     // table t at [64t+63:64t]

    output logic         best_valid,
    output logic [9:0]   best_h,
    output logic [27:0]  best_cost,
    output logic [3:0]   best_peer
);

    localparam int BATCHES = (1024 + LANES - 1) / LANES;
    localparam logic [9:0] LAST_BASE = 10'(LANES * (BATCHES - 1));

    // ISSUE COUNTERS
    // A start is taken while idle or in the last issue cycle, so searches run back to back.
    logic       issue_valid;
    logic [4:0] issue_group;
    logic [9:0] issue_base;              // h of lane 0 in this batch
    logic       issue_table;
    logic [3:0] issue_peer;
    logic       issue_last_batch;
    logic       issue_last;

    assign issue_last_batch = issue_base == LAST_BASE;
    assign issue_last = issue_valid && issue_group == 5'd31 && issue_last_batch;
    assign search_free = !issue_valid || issue_last;

    // A combine that starts before the last 13 batches (416 cycles) ends before the search does.
    localparam logic [9:0] LATE_BASE = 10'(LANES * (BATCHES - 13));

    assign search_late = issue_valid && issue_base >= LATE_BASE;

    always_ff @(posedge clk) begin
        if (rst) begin
            issue_valid <= 1'b0;
            issue_group <= '0;
            issue_base <= '0;
            issue_table <= 1'b0;
            issue_peer <= '0;
        end else if (start) begin
            issue_valid <= 1'b1;
            issue_group <= '0;
            issue_base <= '0;
            issue_table <= table_sel;
            issue_peer <= peer;
        end else if (issue_valid) begin
            issue_group <= issue_group + 5'd1;
            if (issue_group == 5'd31) begin
                issue_base <= issue_base + 10'(LANES);
                if (issue_last_batch) begin
                    issue_valid <= 1'b0;
                end
            end
        end
    end

    // TABLE READ
    // One word of four phases is read every fourth group.
    logic       search_read;
    logic [6:0] search_addr;

    assign search_read = issue_valid && issue_group[1:0] == 2'd0;
    assign search_addr = {issue_peer, issue_group[4:2]};

    // The release comes with the data of the last read, so the table may be written from that cycle on.
    always_ff @(posedge clk) begin
        if (rst) begin
            table_released <= 1'b0;
        end else begin
            table_released <= issue_valid && issue_last_batch && issue_group == 5'd28;
        end
    end

    // TABLE PORTS
    // Combine writes and search reads never meet on one table, and AHB reads come only while idle.
    logic [1:0] write_hit;
    logic [1:0] read_hit;
    logic [1:0] ahb_hit;
    logic       ahb_table;

    for (genvar table_index = 0; table_index < 2; table_index++) begin : g_table
        assign write_hit[table_index] = tw_en && tw_table == table_index;
        assign read_hit[table_index] = search_read && issue_table == table_index;
        assign ahb_hit[table_index] = ahb_rd_en && ahb_rd_table == table_index;
        assign table_ce[table_index] = write_hit[table_index] || read_hit[table_index] || ahb_hit[table_index];
        assign table_we[table_index] = write_hit[table_index];
        assign table_addr[7*table_index +: 7] = write_hit[table_index] ? tw_addr :
                                                read_hit[table_index] ? search_addr : ahb_rd_addr;
    end

    assign table_wdata = tw_data;

    always_ff @(posedge clk) begin
        if (rst) begin
            ahb_table <= 1'b0;
        end else if (ahb_rd_en) begin
            ahb_table <= ahb_rd_table;
        end
    end

    assign ahb_rd_data = ahb_table ? table_rdata[127:64] : table_rdata[63:0];

    // PARAMETER LOAD
    logic        load_valid;
    logic [4:0]  load_group;
    logic [9:0]  load_base;
    logic        load_table;
    logic [3:0]  load_peer;
    logic [15:0] load_offset;
    logic [15:0] load_slope;

    always_ff @(posedge clk) begin
        if (rst) begin
            load_valid <= 1'b0;
        end else begin
            load_valid <= issue_valid;
        end
    end

    always_ff @(posedge clk) begin
        load_group <= issue_group;
        load_base <= issue_base;
        load_table <= issue_table;
        load_peer <= issue_peer;
        load_offset <= offsets[16*issue_group +: 16];
        load_slope <= slopes[16*issue_group +: 16];
    end

    // BATCH TERM AND PHASE WORD
    // base * K mod 2^16 is split at bit 5 of base into two short products.
    logic        prepare_valid;
    logic [4:0]  prepare_group;
    logic [9:0]  prepare_base;
    logic [3:0]  prepare_peer;
    logic [15:0] prepare_offset;
    logic [15:0] prepare_slope;
    logic [15:0] product_low;
    logic [10:0] product_high;
    logic [63:0] phase_word;

    always_ff @(posedge clk) begin
        if (rst) begin
            prepare_valid <= 1'b0;
        end else begin
            prepare_valid <= load_valid;
        end
    end

    always_ff @(posedge clk) begin
        prepare_group <= load_group;
        prepare_base <= load_base;
        prepare_peer <= load_peer;
        prepare_offset <= load_offset;
        prepare_slope <= load_slope;
        product_low <= load_base[4:0] * load_slope;
        product_high <= load_base[9:5] * load_slope[10:0];
    end

    always_ff @(posedge clk) begin
        if (load_valid && load_group[1:0] == 2'd0) begin
            phase_word <= load_table ? table_rdata[127:64] : table_rdata[63:0];
        end
    end

    // BROADCAST
    logic [15:0] phase;
    logic [15:0] broadcast_psi;
    logic [15:0] broadcast_slope;
    logic        broadcast_valid;
    logic        broadcast_first;
    logic        broadcast_done;

    assign phase = phase_word[16*prepare_group[1:0] +: 16];

    always_ff @(posedge clk) begin
        broadcast_psi <= phase - prepare_offset - product_low - {product_high, 5'b0};
        broadcast_slope <= prepare_slope;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            broadcast_valid <= 1'b0;
            broadcast_first <= 1'b0;
            broadcast_done <= 1'b0;
        end else begin
            broadcast_valid <= prepare_valid;
            broadcast_first <= prepare_valid && prepare_group == 5'd0;
            broadcast_done <= prepare_valid && prepare_group == 5'd31;
        end
    end

    // BATCH FIELDS
    // Loaded with the last group of a batch and held for the 32 cycles of the next one,
    // which covers the lane pipeline, the tree and the running best.
    logic       batch_first;
    logic       batch_last;
    logic [9:0] batch_base;
    logic [3:0] batch_peer;

    always_ff @(posedge clk) begin
        if (rst) begin
            batch_first <= 1'b0;
            batch_last <= 1'b0;
            batch_base <= '0;
            batch_peer <= '0;
        end else if (prepare_valid && prepare_group == 5'd31) begin
            batch_first <= prepare_base == 10'd0;
            batch_last <= prepare_base == LAST_BASE;
            batch_base <= prepare_base;
            batch_peer <= prepare_peer;
        end
    end

    // LANES
    logic [28*LANES-1:0] lane_costs;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        cpr_lane #(
            .INDEX(lane)
        ) u_lane (
            .clk(clk),
            .rst(rst),
            .psi(broadcast_psi),
            .slope(broadcast_slope),
            .first_group(broadcast_first),
            .cost(lane_costs[28*lane +: 28])
        );
    end

    // BATCH COMPLETION
    // Matches the residual, two square stages and the accumulator of a lane.
    logic [3:0] done_delay;
    logic       costs_valid;

    always_ff @(posedge clk) begin
        if (rst) begin
            done_delay <= '0;
        end else begin
            done_delay <= {done_delay[2:0], broadcast_done};
        end
    end

    assign costs_valid = done_delay[3];

    // REDUCTION
    logic reduce_busy;

    cpr_reduce #(
        .LANES(LANES)
    ) u_reduce (
        .clk(clk),
        .rst(rst),
        .costs(lane_costs),
        .costs_valid(costs_valid),
        .first_batch(batch_first),
        .last_batch(batch_last),
        .batch_base(batch_base),
        .peer(batch_peer),
        .busy(reduce_busy),
        .best_valid(best_valid),
        .best_h(best_h),
        .best_cost(best_cost),
        .best_peer(best_peer)
    );

    // ACTIVITY
    // The whole unit may run on the gated lane clock, so the gate must also open for a start
    // and for an AHB table read.
    assign search_busy = start || issue_valid || load_valid || prepare_valid || broadcast_valid ||
                         done_delay != 4'd0 || reduce_busy;
    assign lanes_active = search_busy || ahb_rd_en;

    // CHECKS
    // The checks wait for the first reset, since a simulation may start from any state.
    // The flag is read as sampled, so the edge that first sees the reset is not checked.
    // Nothing but the checks reads it, so synthesis removes it.
    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
        if (rst) begin
            reset_seen <= 1'b1;
        end
    end

    start_while_free: assert property (@(posedge clk) disable iff (rst !== 1'b0) !reset_seen || !start || search_free);
    write_off_search_table: assert property (@(posedge clk) disable iff (rst !== 1'b0) !reset_seen || !(tw_en && search_read && tw_table == issue_table));
    ahb_read_while_idle: assert property (@(posedge clk) disable iff (rst !== 1'b0) !reset_seen || !ahb_rd_en || (!issue_valid && !tw_en));

    // The running best of a search is ready seven cycles after its last broadcast.
    best_after_last_broadcast: assert property (@(posedge clk) disable iff (rst !== 1'b0) !$past(reset_seen && broadcast_done && batch_last, 7) || best_valid);

    // A table's data is taken only in the cycle after a read of that table for the same user, so a read
    // that no user asked for changes nothing that is used.
    phase_word_after_read: assert property (@(posedge clk) disable iff (rst !== 1'b0) !reset_seen || !(load_valid && load_group[1:0] == 2'd0) || ($past(search_read) && $past(issue_table) == load_table));
    ahb_data_after_read: assert property (@(posedge clk) disable iff (rst !== 1'b0) !reset_seen || !$past(ahb_rd_en && !rst) || (ahb_table == $past(ahb_rd_table)));

endmodule
