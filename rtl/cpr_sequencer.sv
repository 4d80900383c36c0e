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

    logic [3:0]   pointer_q;
    logic         combining_q;
    logic [3:0]   comb_peer_q;
    logic         write_table_q;     // n mod 2
    logic         search_next_q;
    logic         release_next_q;
    table_state_t table_state_q [2];
    logic [3:0]   table_peer_q [2];

    logic [15:0]  active_q;          // ready in an earlier cycle, and not dropped since
    logic [15:0]  active_next;
    logic [15:0]  dropped;
    logic [2:0]   passes_q;          // combines of other peers since the pointer moved
    logic         drop_target;
    logic [3:0]   target_q;          // first active peer at or after the pointer
    logic         target_valid_q;
    logic [31:0]  ready_twice;
    logic [15:0]  ready_rotated;
    logic [3:0]   ready_offset;
    logic [31:0]  active_twice;
    logic [15:0]  active_rotated;
    logic [3:0]   active_offset;
    logic         target_ready;
    logic         may_wait;

    // ROUND ROBIN
    // Rotate the flags so that the pointer lands on bit 0, then take the
    // lowest set bit.

    assign ready_twice = {peer_ready, peer_ready};
    assign ready_rotated = 16'(ready_twice >> pointer_q);

    always_comb begin
        ready_offset = '0;
        for (int i = 15; i >= 0; i--) begin
            if (ready_rotated[i]) begin
                ready_offset = 4'(i);
            end
        end
    end

    // TARGET
    // The target is registered to keep the search for it off the start path.
    // It follows the pointer a cycle late, which is harmless because no
    // combine can start in the cycle after one has started.

    assign active_next = (active_q & ~dropped) | peer_ready;
    assign active_twice = {active_next, active_next};
    assign active_rotated = 16'(active_twice >> pointer_q);

    always_comb begin
        active_offset = '0;
        for (int i = 15; i >= 0; i--) begin
            if (active_rotated[i]) begin
                active_offset = 4'(i);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst || bist_done) begin
            active_q <= '0;
            target_q <= '0;
            target_valid_q <= 1'b0;
        end else begin
            active_q <= active_next;
            target_q <= pointer_q + active_offset;
            target_valid_q <= |active_next;
        end
    end

    assign target_ready = target_valid_q && peer_ready[target_q];
    assign take_peer = target_ready ? target_q : pointer_q + ready_offset;

    // The pointer stays on a target that another peer's combine passed over, so
    // that input locked in phase to the searches cannot keep missing it. After
    // eight such combines the target is dropped, so that a peer that has gone
    // silent does not hold the pointer.
    assign drop_target = take && target_valid_q && !target_ready && passes_q == 3'd7;

    always_comb begin
        for (int p = 0; p < 16; p++) begin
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
            pointer_q <= '0;
            passes_q <= '0;
            combining_q <= 1'b0;
            write_table_q <= 1'b0;
        end else if (take) begin
            combining_q <= 1'b1;
            if (target_ready || drop_target) begin
                pointer_q <= target_q + 4'd1;
                passes_q <= '0;
            end else if (target_valid_q) begin
                passes_q <= passes_q + 3'd1;
            end else begin
                pointer_q <= take_peer + 4'd1;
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
