// Multiplies a peer's forward and reverse estimates tone by tone and sums them into carrier groups.
module cpr_combiner (
    input  logic         clk,
    input  logic         rst,
    input  logic         start,
    input  logic [3:0]   peer,
    output logic         rd_req,
    output logic [1:0]   rd_bank,
    output logic [7:0]   rd_addr,
    input  logic         rd_gnt,
    input  logic [511:0] bank_rdata,
    output logic         grp_valid,
    input  logic         grp_ready,
    output logic [34:0]  grp_i,
    output logic [34:0]  grp_q,
    output logic         comb_active
);

    // COMBINE CONTROL

    logic [3:0] peer_q;
    logic       busy;
    logic [4:0] groups_sent;
    logic [4:0] tail;                  // keeps the shared clock gate open for the CORDIC
    logic       grp_taken;

    assign grp_taken = grp_valid && grp_ready;

    always_ff @(posedge clk) begin
        if (rst) begin
            peer_q <= '0;
        end else if (start) begin
            peer_q <= peer;
        end
    end

    // The CORDIC writes its last word at most 29 cycles after taking the last group, behind at most two
    // groups in its loop. The shared clock gate stays open 31 cycles longer so that tw_en and done fall.
    always_ff @(posedge clk) begin
        if (rst) begin
            busy <= 1'b0;
            groups_sent <= '0;
            tail <= '0;
        end else if (start) begin
            busy <= 1'b1;
            groups_sent <= '0;
            tail <= '0;
        end else begin
            if (grp_taken) begin
                groups_sent <= groups_sent + 5'd1;
            end
            if (grp_taken && (groups_sent == 5'd31)) begin
                busy <= 1'b0;
                tail <= 5'd31;
            end else if (tail != 5'd0) begin
                tail <= tail - 5'd1;
            end
        end
    end

    assign comb_active = start || busy || (tail != 5'd0);

    // BANK READS

    logic [6:0] read_word;             // next word to read, 64 when all are issued
    logic       read_fire;
    logic       group_open;            // reads of a group issued and the group not yet taken
    logic [6:0] read_word_next;
    logic       group_open_next;

    assign read_fire = rd_req && rd_gnt;
`ifdef CPR_WIDE
    // One wide read brings both words of a group
    assign read_word_next = read_word + {5'd0, read_fire, 1'b0};
`else
    assign read_word_next = read_word + {6'd0, read_fire};
`endif

    // One group at a time between the first read and the hand-over keeps the output register free
    always_comb begin
`ifdef CPR_WIDE
        if (read_fire) begin
`else
        if (read_fire && !read_word[0]) begin
`endif
            group_open_next = 1'b1;
        end else if (grp_taken) begin
            group_open_next = 1'b0;
        end else begin
            group_open_next = group_open;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            read_word <= '0;
            group_open <= 1'b0;
            rd_req <= 1'b0;
        end else if (start) begin
            read_word <= '0;
            group_open <= 1'b0;
            rd_req <= 1'b1;
        end else begin
            read_word <= read_word_next;
            group_open <= group_open_next;
`ifdef CPR_WIDE
            rd_req <= busy && !read_word_next[6] && !group_open_next;
`else
            rd_req <= busy && !read_word_next[6] && (read_word_next[0] || !group_open_next);
`endif
        end
    end

    assign rd_bank = peer_q[1:0];
`ifdef CPR_WIDE
    assign rd_addr = {peer_q[3:2], peer_q[0], read_word[5:1]};
`else
    assign rd_addr = {peer_q[3:2], read_word[5:0]};
`endif

    // BANK SELECT

    logic        bank_valid;           // bank outputs hold a granted read
    logic        word_valid;
    logic [63:0] forward_word;
    logic [63:0] reverse_word;

`ifdef CPR_WIDE
    // The macros do not hold their outputs, so the whole wide word is taken in the cycle after the read.
    // The operand registers take the even beat's tones and the holding registers the odd beat's, which
    // the operand registers load in the next cycle.
    logic        high_valid;
    logic [63:0] forward_high;
    logic [63:0] reverse_high;

    always_ff @(posedge clk) begin
        if (rst) begin
            bank_valid <= 1'b0;
            high_valid <= 1'b0;
            word_valid <= 1'b0;
        end else begin
            bank_valid <= read_fire;
            high_valid <= bank_valid;
            word_valid <= bank_valid || high_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (bank_valid) begin
            forward_word <= bank_rdata[128 * peer_q[1] +: 64];
            forward_high <= bank_rdata[128 * peer_q[1] + 64 +: 64];
            reverse_word <= bank_rdata[128 * {1'b1, peer_q[1]} +: 64];
            reverse_high <= bank_rdata[128 * {1'b1, peer_q[1]} + 64 +: 64];
        end else if (high_valid) begin
            forward_word <= forward_high;
            reverse_word <= reverse_high;
        end
    end

    // The writer relies on this spacing: a word that a read holds back is written in the next cycle.
    // The check waits for the first reset, and only it reads the flag, so synthesis removes it.
    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
        if (rst) begin
            reset_seen <= 1'b1;
        end
    end

    reads_every_other_cycle: assert property (@(posedge clk) disable iff (rst !== 1'b0) (reset_seen && read_fire) |=> !read_fire);

    // A read is asked for only with no group open, and for the group after the last one taken
    read_follows_groups: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        !reset_seen || !rd_req || (!group_open && (read_word == {1'b0, groups_sent, 1'b0})));
`else
    always_ff @(posedge clk) begin
        if (rst) begin
            bank_valid <= 1'b0;
            word_valid <= 1'b0;
        end else begin
            bank_valid <= read_fire;
            word_valid <= bank_valid;
        end
    end

    // Bank outputs go straight into registers, since the macro access takes a third of the cycle
    always_ff @(posedge clk) begin
        if (bank_valid) begin
            forward_word <= bank_rdata[64 * peer_q[1:0] +: 64];
            reverse_word <= bank_rdata[64 * {1'b1, peer_q[1:0]} +: 64];
        end
    end
`endif

    // PRODUCTS
    // Each 16 x 16 product takes two stages: the reverse operand is split into its high and low bytes.

    logic               partial_valid;
    logic               product_valid;
    logic signed [15:0] forward_i [2];     // per tone of the word, even then odd
    logic signed [15:0] forward_q [2];
    logic signed [15:0] reverse_i [2];
    logic signed [15:0] reverse_q [2];
    logic signed [24:0] low_ii [2];        // forward times the reverse low byte, taken as unsigned
    logic signed [24:0] low_qq [2];
    logic signed [24:0] low_iq [2];
    logic signed [24:0] low_qi [2];
    logic signed [23:0] high_ii [2];       // forward times the reverse high byte, signed
    logic signed [23:0] high_qq [2];
    logic signed [23:0] high_iq [2];
    logic signed [23:0] high_qi [2];
    logic signed [31:0] product_ii [2];
    logic signed [31:0] product_qq [2];
    logic signed [31:0] product_iq [2];
    logic signed [31:0] product_qi [2];

    always_comb begin
        for (int t = 0; t < 2; t++) begin
            forward_i[t] = forward_word[32*t +: 16];
            forward_q[t] = forward_word[32*t+16 +: 16];
            reverse_i[t] = reverse_word[32*t +: 16];
            reverse_q[t] = reverse_word[32*t+16 +: 16];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            partial_valid <= 1'b0;
            product_valid <= 1'b0;
        end else begin
            partial_valid <= word_valid;
            product_valid <= partial_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (word_valid) begin
            for (int t = 0; t < 2; t++) begin
                low_ii[t] <= forward_i[t] * $signed({1'b0, reverse_i[t][7:0]});
                low_qq[t] <= forward_q[t] * $signed({1'b0, reverse_q[t][7:0]});
                low_iq[t] <= forward_i[t] * $signed({1'b0, reverse_q[t][7:0]});
                low_qi[t] <= forward_q[t] * $signed({1'b0, reverse_i[t][7:0]});
                high_ii[t] <= forward_i[t] * $signed(reverse_i[t][15:8]);
                high_qq[t] <= forward_q[t] * $signed(reverse_q[t][15:8]);
                high_iq[t] <= forward_i[t] * $signed(reverse_q[t][15:8]);
                high_qi[t] <= forward_q[t] * $signed(reverse_i[t][15:8]);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (partial_valid) begin
            for (int t = 0; t < 2; t++) begin
                product_ii[t] <= (32'(high_ii[t]) <<< 8) + 32'(low_ii[t]);
                product_qq[t] <= (32'(high_qq[t]) <<< 8) + 32'(low_qq[t]);
                product_iq[t] <= (32'(high_iq[t]) <<< 8) + 32'(low_iq[t]);
                product_qi[t] <= (32'(high_qi[t]) <<< 8) + 32'(low_qi[t]);
            end
        end
    end

    // TONE PAIR SUMS
    // P.I = F.I R.I - F.Q R.Q and P.Q = F.I R.Q + F.Q R.I, both tones of the word added

    logic               pair_valid;
    logic signed [33:0] pair_i;
    logic signed [33:0] pair_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            pair_valid <= 1'b0;
        end else begin
            pair_valid <= product_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (product_valid) begin
            pair_i <= 34'(product_ii[0]) - 34'(product_qq[0]) + 34'(product_ii[1]) - 34'(product_qq[1]);
            pair_q <= 34'(product_iq[0]) + 34'(product_qi[0]) + 34'(product_iq[1]) + 34'(product_qi[1]);
        end
    end

    // GROUP SUMS

    logic               second_pair;       // the next pair closes a group
    logic signed [33:0] first_pair_i;
    logic signed [33:0] first_pair_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            second_pair <= 1'b0;
        end else if (start) begin
            second_pair <= 1'b0;
        end else if (pair_valid) begin
            second_pair <= !second_pair;
        end
    end

    always_ff @(posedge clk) begin
        if (pair_valid && !second_pair) begin
            first_pair_i <= pair_i;
            first_pair_q <= pair_q;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            grp_valid <= 1'b0;
        end else if (pair_valid && second_pair) begin
            grp_valid <= 1'b1;
        end else if (grp_ready) begin
            grp_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (pair_valid && second_pair) begin
            grp_i <= 35'(first_pair_i) + 35'(pair_i);
            grp_q <= 35'(first_pair_q) + 35'(pair_q);
        end
    end

endmodule
