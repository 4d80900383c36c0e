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

    logic [15:0]  pending_q;         // ready in an earlier cycle, not combined or dropped since
    logic [15:0]  pending_next;
    logic [15:0]  turned;            // ready in this cycle, not yet pending
    logic [119:0] order_q;           // a bit a pair i < j, set while i became pending first
    logic [119:0] order_next;
    logic [15:0]  taken;
    logic [15:0]  dropped;
    logic [2:0]   passes_q;          // combines of other peers since the target changed
    logic         drop_target;
    logic [3:0]   target_q;          // peer pending longest
    logic         target_valid_q;
    logic [15:0]  waiting;
    logic [3:0]   waiting_peer;
    logic [3:0]   turned_peer;
    logic         target_ready;
    logic         may_wait;

    function automatic int pair_index(input int first, input int second);
        return first * 15 - (first * (first - 1)) / 2 + second - first - 1;
    endfunction

    // One-hot flag of the peer in the mask that became pending first
    function automatic logic [15:0] first_pending(input logic [15:0] mask, input logic [119:0] order);
        logic [15:0] first;
        for (int i = 0; i < 16; i++) begin
            first[i] = mask[i];
            for (int j = 0; j < 16; j++) begin
                if (j < i) begin
                    first[i] = first[i] && !(mask[j] && order[pair_index(j, i)]);
                end else if (j > i) begin
                    first[i] = first[i] && !(mask[j] && !order[pair_index(i, j)]);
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

    // ORDER OF PENDING PEERS
    // A peer that turns pending goes behind every other. Peers that turn
    // pending in one cycle go in peer order, although the writer completes at
    // most one exchange a cycle.

    assign turned = peer_ready & ~pending_q;

    always_comb begin
        for (int i = 0; i < 16; i++) begin
            for (int j = i + 1; j < 16; j++) begin
                order_next[pair_index(i, j)] = turned[j] || (!turned[i] && order_q[pair_index(i, j)]);
            end
        end
    end

    // A pair's bit is written whenever one of its peers turns pending, so it
    // is set before both are pending and needs no reset. Held, it lets the
    // 120 flops share a clock gate.
    always_ff @(posedge clk) begin
        if (|turned) begin
            order_q <= order_next;
        end
    end

    // TARGET
    // The target is registered to keep the search for it off the start path.
    // It changes only when a peer turns pending or a combine starts, and no
    // combine can start in the cycle after one has.

    assign pending_next = (pending_q | peer_ready) & ~taken & ~dropped;

    always_ff @(posedge clk) begin
        if (rst || bist_done) begin
            pending_q <= '0;
            target_q <= '0;
            target_valid_q <= 1'b0;
        end else begin
            pending_q <= pending_next;
            target_q <= peer_of(first_pending(pending_next, order_next));
            target_valid_q <= |pending_next;
        end
    end

    assign target_ready = target_valid_q && peer_ready[target_q];

    // The alternative to the target is the ready peer pending longest, and a
    // peer that has only just turned ready comes after every pending one.

    assign waiting = peer_ready & pending_q;
    assign waiting_peer = peer_of(first_pending(waiting, order_q));

    always_comb begin
        turned_peer = '0;
        for (int i = 15; i >= 0; i--) begin
            if (turned[i]) begin
                turned_peer = 4'(i);
            end
        end
    end

    assign take_peer = target_ready ? target_q :
                       (|waiting) ? waiting_peer : turned_peer;

    // The eighth combine that passes over the target drops it, so that a peer
    // that has gone silent does not hold the waits.
    assign drop_target = take && target_valid_q && !target_ready && passes_q == 3'd7;

    always_comb begin
        for (int p = 0; p < 16; p++) begin
            taken[p] = take && take_peer == 4'(p);
            dropped[p] = drop_target && target_q == 4'(p);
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
            passes_q <= '0;
            combining_q <= 1'b0;
            write_table_q <= 1'b0;
        end else if (take) begin
            combining_q <= 1'b1;
            if (target_ready || drop_target) begin
                passes_q <= '0;
            end else if (target_valid_q) begin
                passes_q <= passes_q + 3'd1;
            end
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
