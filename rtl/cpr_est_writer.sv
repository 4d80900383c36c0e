// Takes estimate packets from the stream, checks them, keeps the peer flags and stores the beats in the banks.
module cpr_est_writer (
    input  logic        clk,
    input  logic        rst,
    input  logic        s_est_tvalid,
    output logic        s_est_tready,
    input  logic [63:0] s_est_tdata,
    input  logic [4:0]  s_est_tuser,
    input  logic        s_est_tlast,
`ifdef CPR_WIDE
    output logic [3:0]   bank_ce,
    output logic [3:0]   bank_we,
    output logic [31:0]  bank_addr,
    output logic [127:0] bank_wdata,
`else
    output logic [7:0]  bank_ce,
    output logic [7:0]  bank_we,
    output logic [63:0] bank_addr,
    output logic [63:0] bank_wdata,
`endif
    input  logic        rd_req,
    input  logic [1:0]  rd_bank,
    input  logic [7:0]  rd_addr,
    output logic        rd_gnt,
    output logic [15:0] peer_ready,
    input  logic        take,
    input  logic [3:0]  take_peer,
    input  logic        comb_busy,
    input  logic [3:0]  comb_peer,
    input  logic        bist_busy,
    input  logic        bist_done,
    output logic        pkt_active,
    output logic        pkt_ok,
    output logic        pkt_err
);

    // PORT REGISTERS
    // Two entries written in turn straight from the port, so that the wide registers never wait on the
    // store decision. Ready is a register, so the second entry takes the beat that arrives as a stall begins.

    logic        ready_q;
    logic        accept;
    logic        consume;
    logic [1:0]  count;                // beats taken and not yet consumed
    logic [1:0]  count_next;
    logic        write_entry;
    logic        read_entry;
    logic [63:0] entry_data [2];
    logic [4:0]  entry_user [2];
    logic        entry_last [2];
    logic        head_valid;
    logic [63:0] head_data;
    logic [4:0]  head_user;
    logic        head_last;
    logic        bist_hold;            // BIST owns the banks

    assign s_est_tready = ready_q && !rst;
    assign accept = s_est_tvalid && s_est_tready;
    assign count_next = count + {1'b0, accept} - {1'b0, consume};

    // Ready is low in every cycle in which BIST runs, from the one after its start to its last
    always_ff @(posedge clk) begin
        if (rst) begin
            count <= '0;
            write_entry <= 1'b0;
            read_entry <= 1'b0;
            ready_q <= 1'b0;
            bist_hold <= 1'b0;
        end else begin
            count <= count_next;
            write_entry <= write_entry ^ accept;
            read_entry <= read_entry ^ consume;
            ready_q <= (count_next != 2'd2) && !(bist_busy && !bist_done);
            bist_hold <= bist_busy && !bist_done;
        end
    end

    always_ff @(posedge clk) begin
        for (int e = 0; e < 2; e++) begin
            if (rst) begin
                entry_user[e] <= '0;
                entry_last[e] <= 1'b0;
            end else if (accept && (write_entry == 1'(e))) begin
                entry_user[e] <= s_est_tuser;
                entry_last[e] <= s_est_tlast;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int e = 0; e < 2; e++) begin
            if (accept && (write_entry == 1'(e))) begin
                entry_data[e] <= s_est_tdata;
            end
        end
    end

    assign head_valid = (count != 2'd0);
    assign head_data = entry_data[read_entry];
    assign head_user = entry_user[read_entry];
    assign head_last = entry_last[read_entry];

    // PACKET TRACKING

    logic       in_packet;             // the head beat continues a packet
    logic [5:0] beat;                  // its index when it does
    logic [3:0] packet_peer;
    logic       packet_dir;
    logic       discard;
    logic [3:0] head_peer;
    logic       head_dir;
    logic [5:0] head_beat;
    logic       first_beat;
    logic       last_index;
    logic       good_end;
    logic       bad_end;

    assign head_peer = in_packet ? packet_peer : head_user[3:0];
    assign head_dir = in_packet ? packet_dir : head_user[4];
    assign head_beat = in_packet ? beat : 6'd0;
    assign first_beat = !in_packet;
    assign last_index = (head_beat == 6'd63);
    assign good_end = head_last && last_index;
    assign bad_end = head_last != last_index;

    // STORE DECISION

    logic [3:0] combine_peer;          // copy of the peer taken last, for the shorter path
    logic       busy_wait;
    logic       take_wait;
    logic       write_ready;
`ifndef CPR_WIDE
    logic       meeting;
    logic       read_first;
`endif
    logic       store;
    logic       drop;
`ifndef CPR_WIDE
    logic [3:0] read_lost;             // per bank pair: the combiner lost its last meeting there
`endif

    always_ff @(posedge clk) begin
        if (rst) begin
            combine_peer <= '0;
        end else if (take) begin
            combine_peer <= take_peer;
        end
    end

    // A first beat for the peer being combined, or about to be, would overwrite the words being read
    assign busy_wait = first_beat && comb_busy && !take && (combine_peer == head_user[3:0]);
    assign take_wait = first_beat && take && (take_peer == head_user[3:0]);

    // A combine starts only while the combiner is idle, so take is left out of the grant path
    assign write_ready = head_valid && !discard && !bist_hold && !busy_wait;
`ifdef CPR_WIDE
    // A beat is never held for a read: the bank write goes from the word register, and a read that
    // meets it goes first. A read of a peer whose last word still waits in the word register is held
    // until that word is written, which can only be the first read of a combine.
    logic [3:0] read_peer;
    logic       word_full;
    logic [3:0] word_peer;

    assign read_peer = {rd_addr[7:6], rd_bank};
    assign rd_gnt = rd_req && !(word_full && (word_peer == read_peer));
    assign store = write_ready && !take_wait;
`else
    assign meeting = write_ready && rd_req && (head_peer[1:0] == rd_bank);
    assign read_first = meeting && read_lost[rd_bank];
    assign rd_gnt = rd_req && !(meeting && !read_first);
    assign store = write_ready && !take_wait && !read_first;
`endif
    assign drop = head_valid && discard && !bist_hold;
    assign consume = store || drop;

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

    idle_combiner_at_take: assert property (@(posedge clk) disable iff (rst !== 1'b0) !reset_seen || !(take && rd_req));
    combine_peer_held: assert property (@(posedge clk) disable iff (rst !== 1'b0) !reset_seen || !(comb_busy && !take) || (comb_peer == combine_peer));
    drained_at_bist_start: assert property (@(posedge clk) disable iff (rst !== 1'b0) !reset_seen || !(bist_busy && !bist_hold) || !head_valid);

`ifndef CPR_WIDE
    always_ff @(posedge clk) begin
        if (rst) begin
            read_lost <= '0;
        end else if (meeting) begin
            read_lost[rd_bank] <= !read_lost[rd_bank];
        end
    end
`endif

    always_ff @(posedge clk) begin
        if (rst) begin
            in_packet <= 1'b0;
            beat <= '0;
            packet_peer <= '0;
            packet_dir <= 1'b0;
            discard <= 1'b0;
        end else if (store) begin
            in_packet <= !head_last && !last_index;
            beat <= head_beat + 6'd1;
            packet_peer <= head_peer;
            packet_dir <= head_dir;
            discard <= !head_last && last_index;
        end else if (drop && head_last) begin
            discard <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            pkt_ok <= 1'b0;
            pkt_err <= 1'b0;
        end else begin
            pkt_ok <= store && good_end;
            pkt_err <= store && bad_end;
        end
    end

`ifdef CPR_WIDE
    assign pkt_active = head_valid || in_packet || discard || word_full;
`else
    assign pkt_active = head_valid || in_packet || discard;
`endif

    // BANK PORTS

`ifdef CPR_WIDE
    // Beats 2j and 2j+1 of a packet make one wide word, beat 2j in the low half. Peer p of direction d
    // lives in wide bank 2*d + p[1] at address {p[3:2], p[0], j}.
    logic [63:0]  half_data;
    logic [127:0] word_data;
    logic [1:0]   word_bank;
    logic [7:0]   word_addr;
    logic         word_load;
    logic         word_blocked;
    logic         word_write;
    logic [3:0]   read_select;

    assign word_load = store && head_beat[0];
    assign word_blocked = rd_gnt && (word_bank[0] == rd_bank[1]);
    assign word_write = word_full && !word_blocked;

    always_ff @(posedge clk) begin
        if (store && !head_beat[0]) begin
            half_data <= head_data;
        end
    end

    always_ff @(posedge clk) begin
        if (word_load) begin
            word_data <= {head_data, half_data};
            word_bank <= {head_dir, head_peer[1]};
            word_addr <= {head_peer[3:2], head_peer[0], head_beat[5:1]};
            word_peer <= head_peer;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            word_full <= 1'b0;
        end else begin
            word_full <= word_load || (word_full && !word_write);
        end
    end

    assign bank_wdata = word_data;

    // A read takes the forward and the reverse bank of its peer's pair
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            read_select[b] = rd_gnt && (rd_bank[1] == b[0]);
            bank_we[b] = word_write && (word_bank == 2'(b));
            bank_ce[b] = bank_we[b] || read_select[b];
            bank_addr[8*b +: 8] = read_select[b] ? rd_addr : word_addr;
        end
    end

    // WORD REGISTER CHECKS

    word_never_overwritten: assert property (@(posedge clk) disable iff (rst !== 1'b0) !reset_seen || !(word_load && word_full && !word_write));
    word_waits_one_cycle: assert property (@(posedge clk) disable iff (rst !== 1'b0) (reset_seen && word_full && !word_write) |=> word_write);
    read_meets_no_waiting_word: assert property (@(posedge clk) disable iff (rst !== 1'b0) !reset_seen || !(rd_gnt && word_full && (word_peer == read_peer)));
    drained_word_at_bist_start: assert property (@(posedge clk) disable iff (rst !== 1'b0) !reset_seen || !(bist_busy && !bist_hold) || !word_full);
`else
    logic [2:0] write_bank;
    logic [7:0] write_addr;
    logic [7:0] read_select;

    assign write_bank = {head_dir, head_peer[1:0]};
    assign write_addr = {head_peer[3:2], head_beat};
    assign bank_wdata = head_data;

    // The address select follows the grant, which does not wait for the sequencer's choice of peer
    always_comb begin
        for (int b = 0; b < 8; b++) begin
            read_select[b] = rd_gnt && (rd_bank == 2'(b));
            bank_we[b] = store && (write_bank == 3'(b));
            bank_ce[b] = bank_we[b] || read_select[b];
            bank_addr[8*b +: 8] = read_select[b] ? rd_addr : write_addr;
        end
    end
`endif

    // PEER FLAGS

    logic [15:0] flag_f;
    logic [15:0] flag_r;
    logic [15:0] flag_v;
    logic [15:0] store_hit;
    logic [15:0] drop_hit;
    logic [15:0] take_hit;
    logic [15:0] clear_f;
    logic [15:0] clear_r;
    logic [15:0] clear_v;
    logic [15:0] set_f;
    logic [15:0] set_r;
    logic [15:0] set_v;

    always_comb begin
        for (int p = 0; p < 16; p++) begin
            store_hit[p] = store && (head_peer == 4'(p));
            drop_hit[p] = drop && (head_user[3:0] == 4'(p));
            take_hit[p] = take && (take_peer == 4'(p));
        end
    end

    // A second reverse packet also empties the forward direction
    always_comb begin
        for (int p = 0; p < 16; p++) begin
            clear_f[p] = drop_hit[p] || take_hit[p] || (store_hit[p] && (bad_end || (first_beat && (!head_dir || flag_v[p]))));
            clear_r[p] = drop_hit[p] || take_hit[p] || (store_hit[p] && (bad_end || first_beat));
            clear_v[p] = drop_hit[p] || (store_hit[p] && (bad_end || (first_beat && !head_dir)));
            set_f[p] = store_hit[p] && good_end && !head_dir;
            set_r[p] = store_hit[p] && good_end && head_dir;
            set_v[p] = store_hit[p] && first_beat && head_dir && !bad_end;
        end
    end

    always_ff @(posedge clk) begin
        if (rst || bist_done) begin
            flag_f <= '0;
            flag_r <= '0;
            flag_v <= '0;
        end else begin
            flag_f <= set_f | (flag_f & ~clear_f);
            flag_r <= set_r | (flag_r & ~clear_r);
            flag_v <= set_v | (flag_v & ~clear_v);
        end
    end

    assign peer_ready = flag_f & flag_r;

    // FLAG CHECKS
    // V is read only at a reverse first beat, and matters then only while F is set. A V flag last cleared
    // by a bad end alone is marked, and F must never stand on a marked peer. Only the check reads the
    // mark, so synthesis removes it.
    logic [15:0] v_cleared_by_bad_end;

    always_ff @(posedge clk) begin
        if (rst || bist_done) begin
            v_cleared_by_bad_end <= '0;
        end else begin
            for (int p = 0; p < 16; p++) begin
                if (set_v[p] || drop_hit[p] || (store_hit[p] && first_beat && !head_dir)) begin
                    v_cleared_by_bad_end[p] <= 1'b0;
                end else if (store_hit[p] && bad_end) begin
                    v_cleared_by_bad_end[p] <= 1'b1;
                end
            end
        end
    end

    forward_flag_unmarked: assert property (@(posedge clk) disable iff (rst !== 1'b0) !reset_seen || (flag_f & v_cleared_by_bad_end) == '0);

endmodule
