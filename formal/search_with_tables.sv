// Search unit with the read ports of its two tables, whose read words come in from outside.
module search_with_tables #(
    parameter int LANES = 16
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         start,
    input  logic         table_sel,
    input  logic [3:0]   peer,
    input  logic [511:0] offsets,
    input  logic [511:0] slopes,
    input  logic         tw_en,
    input  logic         tw_table,
    input  logic [6:0]   tw_addr,
    input  logic [63:0]  tw_data,
    input  logic         ahb_rd_en,
    input  logic         ahb_rd_table,
    input  logic [6:0]   ahb_rd_addr,
    input  logic         bist_mode,
    input  logic         bist_ce,
    input  logic [127:0] read_word,       // word a read of table t returns, at [64t+63:64t]
    input  logic [127:0] first_word,      // the read ports' words at power-up
    output logic         search_free,
    output logic         table_released,
    output logic [63:0]  ahb_data_taken,  // AHB table data in the cycle that the register block takes it
    output logic [1:0]   table_we,
    output logic [13:0]  table_addr,
    output logic [63:0]  table_wdata
);

    // The lanes and the reduction are the same circuit in both copies. Their inputs are registers of the
    // search, which the miter compares, so their results are left out.
    logic         search_busy;
    logic         lanes_active;
    logic         best_valid;
    logic [9:0]   best_h;
    logic [27:0]  best_cost;
    logic [3:0]   best_peer;
    logic [1:0]   table_ce;
    logic [127:0] table_rdata;
    logic [63:0]  ahb_rd_data;

    cpr_search #(
        .LANES (LANES)
    ) u_search (
        .clk            (clk),
        .rst            (rst),
        .start          (start),
        .table_sel      (table_sel),
        .peer           (peer),
        .search_free    (search_free),
        .table_released (table_released),
        .search_busy    (search_busy),
        .lanes_active   (lanes_active),
        .offsets        (offsets),
        .slopes         (slopes),
        .tw_en          (tw_en),
        .tw_table       (tw_table),
        .tw_addr        (tw_addr),
        .tw_data        (tw_data),
        .ahb_rd_en      (ahb_rd_en),
        .ahb_rd_table   (ahb_rd_table),
        .ahb_rd_addr    (ahb_rd_addr),
        .ahb_rd_data    (ahb_rd_data),
        .table_ce       (table_ce),
        .table_we       (table_we),
        .table_addr     (table_addr),
        .table_wdata    (table_wdata),
        .table_rdata    (table_rdata),
        .best_valid     (best_valid),
        .best_h         (best_h),
        .best_cost      (best_cost),
        .best_peer      (best_peer)
    );

    // BIST starts only while the engine is idle, and the register block refuses table reads while it runs
    table_reads_outside_bist: assume property (@(posedge clk) rst || !bist_mode || !(search_busy || ahb_rd_en));

    // The register block takes the table data only in the cycle after its read. Between reads the data
    // may differ, for example after a core reset has pointed the select back at table 0.
    logic ahb_taken;

    always_ff @(posedge clk) begin
        ahb_taken <= ahb_rd_en && !rst;
    end

    assign ahb_data_taken = ahb_taken ? ahb_rd_data : '0;

    // TABLE READ PORTS
    // The read word stands for the macro contents at the read address. Two copies that read in the same
    // cycle get the same word, which is sound because they write the same words and present the same
    // address, and the miter compares both. A read in one copy alone may return any word. The read
    // ports start from one free word in both copies.
    logic         powered = 1'b0;
    logic [127:0] held_word;

    always_ff @(posedge clk) begin
        powered <= 1'b1;
        for (int t = 0; t < 2; t++) begin
            if (bist_mode ? bist_ce : table_ce[t]) begin
                held_word[64*t +: 64] <= read_word[64*t +: 64];
            end else if (!powered) begin
                held_word[64*t +: 64] <= first_word[64*t +: 64];
            end
        end
    end

    assign table_rdata = powered ? held_word : first_word;

endmodule
