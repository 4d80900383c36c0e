// Records the beats that make each wide word, so that the word's bank, address and halves decode back to them.
module word_map_helpers (
    input logic         clk,
    input logic         rst,
    input logic         reset_seen,
    input logic         store,
    input logic         first_beat,
    input logic [3:0]   head_peer,
    input logic         head_dir,
    input logic [5:0]   head_beat,
    input logic [63:0]  head_data,
    input logic         in_packet,
    input logic [5:0]   beat,
    input logic [3:0]   packet_peer,
    input logic         packet_dir,
    input logic [63:0]  half_data,
    input logic         word_load,
    input logic         word_full,
    input logic [1:0]   word_bank,
    input logic [7:0]   word_addr,
    input logic [127:0] word_data,
    input logic [3:0]   bank_we,
    input logic [31:0]  bank_addr,
    input logic [127:0] bank_wdata
);

    // BEAT RECORDS

    logic [1:0]  packet;               // packets begun, counted at their first beat
    logic [1:0]  head_packet;
    logic [3:0]  even_peer;            // the even beat kept for the next word
    logic        even_dir;
    logic [5:0]  even_beat;
    logic [1:0]  even_packet;
    logic [63:0] even_data;
    logic [3:0]  low_peer;             // the beats of the word in the word register
    logic        low_dir;
    logic [5:0]  low_beat;
    logic [1:0]  low_packet;
    logic [63:0] low_data;
    logic [3:0]  high_peer;
    logic        high_dir;
    logic [5:0]  high_beat;
    logic [1:0]  high_packet;
    logic [63:0] high_data;

    assign head_packet = packet + 2'(first_beat);

    always_ff @(posedge clk) begin
        if (rst) begin
            packet <= '0;
        end else if (store) begin
            packet <= head_packet;
        end
    end

    always_ff @(posedge clk) begin
        if (store && !head_beat[0]) begin
            even_peer <= head_peer;
            even_dir <= head_dir;
            even_beat <= head_beat;
            even_packet <= head_packet;
            even_data <= head_data;
        end
    end

    always_ff @(posedge clk) begin
        if (word_load) begin
            low_peer <= even_peer;
            low_dir <= even_dir;
            low_beat <= even_beat;
            low_packet <= even_packet;
            low_data <= even_data;
            high_peer <= head_peer;
            high_dir <= head_dir;
            high_beat <= head_beat;
            high_packet <= head_packet;
            high_data <= head_data;
        end
    end

    // DECODE
    // Direction is bank[1], peer is {address[7:6], bank[0], address[5]} and beat is {address[4:0], half}.

    logic       word_dir;
    logic [3:0] word_peer;
    logic [5:0] word_even_beat;
    logic [5:0] word_odd_beat;

    assign word_dir = word_bank[1];
    assign word_peer = {word_addr[7:6], word_bank[0], word_addr[5]};
    assign word_even_beat = {word_addr[4:0], 1'b0};
    assign word_odd_beat = {word_addr[4:0], 1'b1};

    word_place_decodes: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        !reset_seen || !word_full
        || ((low_dir == word_dir) && (low_peer == word_peer) && (low_beat == word_even_beat)
            && (high_dir == word_dir) && (high_peer == word_peer) && (high_beat == word_odd_beat)
            && (low_packet == high_packet)));
    word_holds_its_beats: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        !reset_seen || !word_full || (word_data == {high_data, low_data}));

    // BANK WRITE

    logic [3:0] write_takes_word;

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            write_takes_word[b] = !bank_we[b]
                || ((word_bank == 2'(b)) && (bank_addr[8*b +: 8] == word_addr) && (bank_wdata == word_data));
        end
    end

    bank_write_is_word: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        !reset_seen || ((&write_takes_word) && (!(|bank_we) || word_full)));

    // The even beat of an unfinished pair is the one in the half register
    even_beat_kept: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        !reset_seen || !in_packet || !beat[0]
        || ((even_peer == packet_peer) && (even_dir == packet_dir) && (even_beat == beat - 6'd1)
            && (even_packet == packet) && (even_data == half_data)));

endmodule

bind cpr_est_writer word_map_helpers helpers (.*);
