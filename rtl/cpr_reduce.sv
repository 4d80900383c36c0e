// Minimum over the lane costs of each batch and the running best of a search.
module cpr_reduce #(
    parameter int LANES = 16
) (
    input  logic                  clk,
    input  logic                  rst,
    input  logic [28*LANES-1:0]   costs,        // lane l at [28l+27:28l]
    input  logic                  costs_valid,  // costs hold the sums of a whole batch
    input  logic                  first_batch,
    input  logic                  last_batch,
    input  logic [9:0]            batch_base,   // h of lane 0
    input  logic [3:0]            peer,
    output logic                  busy,
    output logic                  best_valid,
    output logic [9:0]            best_h,
    output logic [27:0]           best_cost,
    output logic [3:0]            best_peer
);

    localparam int BATCHES = (1024 + LANES - 1) / LANES;
    localparam int LAST_BASE = LANES * (BATCHES - 1);
    localparam int GROUPS = (LANES + 3) / 4;

    // LANES PAST THE WINDOW
    // A real cost is at most 32 * 2^22, so the all-ones cost never wins.
`ifdef CPR_LP
    (* keep *) logic [27:0] lane_cost [LANES];    // synthesis would drop the isolation, unread outside the valid cycle
    logic [27:0] lane_sum [LANES];

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        if (LAST_BASE + lane > 1023) begin : g_outside
            assign lane_sum[lane] = last_batch ? '1 : costs[28*lane +: 28];
        end else begin : g_inside
            assign lane_sum[lane] = costs[28*lane +: 28];
        end
    end

    // ISOLATION
    // The lane sums change every cycle, but the tree takes them in one cycle of 32, so the
    // comparators are held at zero in the others.
    for (genvar lane = 0; lane < LANES; lane++) begin : g_isolate
        assign lane_cost[lane] = costs_valid ? lane_sum[lane] : '0;
    end
`else
    logic [27:0] lane_cost [LANES];

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        if (LAST_BASE + lane > 1023) begin : g_outside
            assign lane_cost[lane] = last_batch ? '1 : costs[28*lane +: 28];
        end else begin : g_inside
            assign lane_cost[lane] = costs[28*lane +: 28];
        end
    end
`endif

    // TREE, STAGE 1
    // Every pair in a group of four is compared at once, and the lower lane wins a tie.
    logic [LANES-1:0] lane_wins;
    logic [27:0]      pick_cost [GROUPS];
    logic [4:0]       pick_lane [GROUPS];
    logic [27:0]      group_cost [GROUPS];
    logic [4:0]       group_lane [GROUPS];
    logic             group_valid;

    always_comb begin
        lane_wins = '1;
        for (int lower = 0; lower < LANES; lower++) begin
            for (int upper = lower + 1; upper < LANES; upper++) begin
                if (lower / 4 == upper / 4) begin
                    if (lane_cost[lower] <= lane_cost[upper]) begin
                        lane_wins[upper] = 1'b0;
                    end else begin
                        lane_wins[lower] = 1'b0;
                    end
                end
            end
        end
    end

    always_comb begin
        for (int group = 0; group < GROUPS; group++) begin
            pick_cost[group] = '0;
            pick_lane[group] = '0;
        end
        for (int lane = 0; lane < LANES; lane++) begin
            if (lane_wins[lane]) begin
                pick_cost[lane / 4] = pick_cost[lane / 4] | lane_cost[lane];
                pick_lane[lane / 4] = pick_lane[lane / 4] | 5'(lane);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (costs_valid) begin
            group_cost <= pick_cost;
            group_lane <= pick_lane;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            group_valid <= 1'b0;
        end else begin
            group_valid <= costs_valid;
        end
    end

    // TREE, STAGE 2
    logic [GROUPS-1:0] group_wins;
    logic [27:0]       winner_pick_cost;
    logic [4:0]        winner_pick_lane;
    logic [27:0]       winner_cost;
    logic [4:0]        winner_lane;
    logic              winner_valid;

    always_comb begin
        group_wins = '1;
        for (int lower = 0; lower < GROUPS; lower++) begin
            for (int upper = lower + 1; upper < GROUPS; upper++) begin
                if (group_cost[lower] <= group_cost[upper]) begin
                    group_wins[upper] = 1'b0;
                end else begin
                    group_wins[lower] = 1'b0;
                end
            end
        end
    end

    always_comb begin
        winner_pick_cost = '0;
        winner_pick_lane = '0;
        for (int group = 0; group < GROUPS; group++) begin
            if (group_wins[group]) begin
                winner_pick_cost = winner_pick_cost | group_cost[group];
                winner_pick_lane = winner_pick_lane | group_lane[group];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (group_valid) begin
            winner_cost <= winner_pick_cost;
            winner_lane <= winner_pick_lane;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            winner_valid <= 1'b0;
        end else begin
            winner_valid <= group_valid;
        end
    end

    // RUNNING BEST
    // The batch fields stay on the inputs for 32 cycles, long enough for both tree stages.
    // An earlier batch keeps its place on equal cost.
    logic [9:0] winner_h;
    logic       winner_better;

    assign winner_h = batch_base + 10'(winner_lane);
    assign winner_better = winner_cost < best_cost;

    always_ff @(posedge clk) begin
        if (rst) begin
            best_valid <= 1'b0;
            best_h <= '0;
            best_cost <= '0;
            best_peer <= '0;
        end else begin
            best_valid <= winner_valid && last_batch;
            if (winner_valid && (first_batch || winner_better)) begin
                best_h <= winner_h;
                best_cost <= winner_cost;
            end
            if (winner_valid) begin
                best_peer <= peer;
            end
        end
    end

    // ACTIVITY
    assign busy = group_valid || winner_valid || best_valid;

endmodule
