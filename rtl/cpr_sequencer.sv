// Peer sequencer that starts combines and searches over the two phase tables.

module cpr_sequencer (
    input  logic        clk,
    input  logic        rst,
    input  logic        run,
    input  logic [15:0] peer_ready,

    output logic        take,
    output logic [3:0]  take_peer,
    output logic        comb_busy,              // also high in the cycle of take
    output logic [3:0]  comb_peer,
    output logic        comb_table,
    input  logic        comb_done,

    output logic        search_start,
    output logic        search_table,
    output logic [3:0]  search_peer,
    input  logic        search_free,
    input  logic        search_table_released,
    input  logic        search_late,
    input  logic        result_can_reserve,
    output logic        search_pending,         // a table holds a combined peer not yet searched

    input  logic        bist_done
);

    typedef enum logic [1:0] {
        EMPTY,
        FILLING,
        FULL,
        SEARCHING
    } table_state_t;

    logic         combining_q;
    logic [3:0]   comb_peer_q;
    logic         write_table_q;     // n mod 2
    logic         search_next_q;
    logic         release_next_q;
    table_state_t table_state_q [2];
    logic [3:0]   table_peer_q [2];

    logic [15:0]  pending_q;         // ready in an earlier cycle, not combined since
    logic [15:0]  pending_next;
    logic [15:0]  passed_q;          // passed over as the target, not ready since
    logic [15:0]  passed_next;
    logic [119:0] order_q;           // a bit a pair i < j, set while j was combined less recently
    logic [119:0] order_next;
    logic [15:0]  taken;
    logic         took_q;            // a combine started in the cycle before
    logic [4:0]   setup_peer_q;      // peer moved to the end of the order after reset
    logic         setting_up;
    logic [15:0]  took;              // the peer of the last combine
    logic         pass_target;
    logic [3:0]   target_q;          // pending peer combined least recently, not passed over
    logic         target_valid_q;
    logic         target_ready;
    logic [3:0]   ready_peer;
    logic         may_wait;

    function automatic int pair_index(input int first, input int second);
        return first * 15 - (first * (first - 1)) / 2 + second - first - 1;
    endfunction

    // One-hot flag of the peer in the mask that was combined least recently
    function automatic logic [15:0] first_in_order(input logic [15:0] mask, input logic [119:0] order);
        logic [15:0] first;
        for (int i = 0; i < 16; i++) begin
            first[i] = mask[i];
            for (int j = 0; j < 16; j++) begin
                if (j < i) begin
                    first[i] = first[i] && !(mask[j] && !order[pair_index(j, i)]);
                end else if (j > i) begin
                    first[i] = first[i] && !(mask[j] && order[pair_index(i, j)]);
                end
            end
        end
        return first;
    endfunction

    function automatic logic [3:0] peer_of(input logic [15:0] flag);
        logic [3:0] peer;
        peer = '0;
        for (int i = 0; i < 16; i++) begin
            if (flag[i]) begin
                peer = peer | 4'(i);
            end
        end
        return peer;
    endfunction

    // ORDER OF SERVICE
    // The peer that a combine takes goes behind every other. The order moves
    // a cycle after the start, from registers, so that the order flops load on
    // an early enable. No combine starts in that cycle, and the target already
    // leaves the taken peer out. After reset and BIST the peers are moved to
    // the end one by one, peer 0 first, which takes 16 cycles, long before a
    // peer can be ready. The order flops then need no clear, and the 120 of
    // them can share clock gates.
    assign took = setting_up ? 16'(1) << setup_peer_q[3:0] : 16'(1) << comb_peer_q;
    assign setting_up = !setup_peer_q[4];

    always_comb begin
        for (int i = 0; i < 16; i++) begin
            for (int j = i + 1; j < 16; j++) begin
                order_next[pair_index(i, j)] = took[i] || (!took[j] && order_q[pair_index(i, j)]);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (setting_up || took_q) begin
            order_q <= order_next;
        end
    end

    always_ff @(posedge clk) begin
        if (rst || bist_done) begin
            setup_peer_q <= '0;
            took_q <= 1'b0;
        end else begin
            if (setting_up) begin
                setup_peer_q <= setup_peer_q + 5'd1;
            end
            took_q <= take;
        end
    end

    // TARGET
    // The target is registered to keep the search for it off the start path.
    // It changes only when a peer turns ready or a combine starts, and no
    // combine can start in the cycle after one has. It may read the order
    // before the last combine has moved its peer, since that peer is not
    // pending again until its next exchange.

    assign pending_next = (pending_q | peer_ready) & ~taken;
    assign passed_next = (passed_q | (pass_target ? 16'(1) << target_q : '0)) & ~peer_ready;

    always_ff @(posedge clk) begin
        if (rst || bist_done) begin
            pending_q <= '0;
            passed_q <= '0;
            target_q <= '0;
            target_valid_q <= 1'b0;
        end else begin
            pending_q <= pending_next;
            passed_q <= passed_next;
            target_q <= peer_of(first_in_order(pending_next & ~passed_next, order_q));
            target_valid_q <= |(pending_next & ~passed_next);
        end
    end

    assign target_ready = target_valid_q && peer_ready[target_q];
    assign ready_peer = peer_of(first_in_order(peer_ready, order_q));
    assign take_peer = target_ready ? target_q : ready_peer;

    // A target that is not ready when a combine takes another peer waits for
    // its next exchange, so that a peer lost between its forward and reverse
    // packets holds one wait only.
    assign pass_target = take && target_valid_q && !target_ready;

    always_comb begin
        for (int p = 0; p < 16; p++) begin
            taken[p] = take && take_peer == 4'(p);
        end
    end

    // START RULES
    // While the other table waits for its search, or its search has more than
    // 13 batches left, a combine that starts later still ends in time, so the
    // combine waits for the target.

    assign may_wait = (table_state_q[!write_table_q] == FULL) ||
                      (table_state_q[!write_table_q] == SEARCHING && !search_late);

    assign take = run && !combining_q && (|peer_ready) && (table_state_q[write_table_q] == EMPTY) &&
                  (target_ready || !may_wait);

    // A combined peer is searched even after a stop, so that its beat leaves with
    // the settings that were in force when its combine started.
    assign search_start = search_free && result_can_reserve && (table_state_q[search_next_q] == FULL);
    assign search_table = search_next_q;
    assign search_pending = (table_state_q[0] == FULL) || (table_state_q[1] == FULL);
    assign search_peer = table_peer_q[search_next_q];

    // COMBINE

    always_ff @(posedge clk) begin
        if (rst || bist_done) begin
            combining_q <= 1'b0;
            write_table_q <= 1'b0;
        end else if (take) begin
            combining_q <= 1'b1;
        end else if (combining_q && comb_done) begin
            combining_q <= 1'b0;
            write_table_q <= !write_table_q;
        end
    end

    always_ff @(posedge clk) begin
        if (take) begin
            comb_peer_q <= take_peer;
        end
    end

    assign comb_busy = take || combining_q;
    assign comb_peer = combining_q ? comb_peer_q : take_peer;
    assign comb_table = write_table_q;

    // TABLES
    // Searches release their tables in the order in which they started, so the
    // release side keeps its own pointer.

    always_ff @(posedge clk) begin
        if (rst || bist_done) begin
            search_next_q <= 1'b0;
            release_next_q <= 1'b0;
            table_state_q[0] <= EMPTY;
            table_state_q[1] <= EMPTY;
        end else begin
            for (int t = 0; t < 2; t++) begin
                if (take && write_table_q == 1'(t)) begin
                    table_state_q[t] <= FILLING;
                end
                if (combining_q && comb_done && write_table_q == 1'(t)) begin
                    table_state_q[t] <= FULL;
                end
                if (search_start && search_next_q == 1'(t)) begin
                    table_state_q[t] <= SEARCHING;
                end
                if (search_table_released && release_next_q == 1'(t)) begin
                    table_state_q[t] <= EMPTY;
                end
            end
            if (search_start) begin
                search_next_q <= !search_next_q;
            end
            if (search_table_released) begin
                release_next_q <= !release_next_q;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (take) begin
            table_peer_q[write_table_q] <= take_peer;
        end
    end

endmodule
