// Carrier-phase ranging engine with its estimate input, phase tables, search and register access.

module cpr_top #(
    parameter int LANES = 20
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        s_est_tvalid,
    output logic        s_est_tready,
    input  logic [63:0] s_est_tdata,
    input  logic [4:0]  s_est_tuser,
    input  logic        s_est_tlast,

    output logic        m_res_tvalid,
    input  logic        m_res_tready,
    output logic [63:0] m_res_tdata,

    input  logic        hclk,
    input  logic        hresetn,
    input  logic        s_ahb_hsel,
    input  logic [11:0] s_ahb_haddr,
    input  logic [1:0]  s_ahb_htrans,
    input  logic        s_ahb_hwrite,
    input  logic [2:0]  s_ahb_hsize,
    input  logic [31:0] s_ahb_hwdata,
    input  logic        s_ahb_hready,
    output logic        s_ahb_hreadyout,
    output logic [31:0] s_ahb_hrdata,
    output logic        s_ahb_hresp,

    input  logic        test_mode,
    input  logic        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]  scan_in,        // taken by the chains stitched in the layout
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]  scan_out
);

    // RESET AND CLOCKS

    logic rst;
    logic regs_clk;
    logic comb_clk;
    logic lanes_clk;
    logic bist_clk;
    logic regs_active;
    logic comb_active;
    logic lanes_active;
    logic bist_active;

    cpr_reset_sync u_reset_sync (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst       (rst)
    );

    // Gates are open in reset so that the registers behind them see it
    cpr_clock_gate u_cg_regs (
        .clk     (clk),
        .enable  (regs_active || rst),
        .test_en (scan_en),
        .gclk    (regs_clk)
    );

    cpr_clock_gate u_cg_comb (
        .clk     (clk),
        .enable  (comb_active || rst),
        .test_en (scan_en),
        .gclk    (comb_clk)
    );

    cpr_clock_gate u_cg_lanes (
        .clk     (clk),
        .enable  (lanes_active || rst),
        .test_en (scan_en),
        .gclk    (lanes_clk)
    );

    cpr_clock_gate u_cg_bist (
        .clk     (clk),
        .enable  (bist_active || rst),
        .test_en (scan_en),
        .gclk    (bist_clk)
    );

`ifdef CPR_LP
    // The counters and the result queue change only on a packet or a result,
    // so each has a gate of its own
    logic count_clk;
    logic queue_clk;
    logic count_active;
    logic queue_active;

    cpr_clock_gate u_cg_count (
        .clk     (clk),
        .enable  (count_active || rst),
        .test_en (scan_en),
        .gclk    (count_clk)
    );

    cpr_clock_gate u_cg_queue (
        .clk     (clk),
        .enable  (queue_active || rst),
        .test_en (scan_en),
        .gclk    (queue_clk)
    );
`endif

    // SCAN

    assign scan_out = '0;

    // REGISTER ACCESS

    logic         req;
    logic [11:2]  req_addr;
    logic [31:0]  req_wdata;
    logic         req_write;
    logic         ack;
    logic [31:0]  rsp_rdata;
    logic         rsp_error;

    logic         run;
    logic         bist_start;
    logic [31:0]  base;
    logic [15:0]  step;
    logic [511:0] offsets;
    logic [511:0] slopes;
    logic         table_rd_en;
    logic         table_rd_table;
    logic [6:0]   table_rd_addr;
    logic [63:0]  table_rd_data;

    cpr_ahb_slave u_ahb (
        .hclk      (hclk),
        .hresetn   (hresetn),
        .hsel      (s_ahb_hsel),
        .haddr     (s_ahb_haddr),
        .htrans    (s_ahb_htrans),
        .hwrite    (s_ahb_hwrite),
        .hsize     (s_ahb_hsize),
        .hwdata    (s_ahb_hwdata),
        .hready    (s_ahb_hready),
        .hreadyout (s_ahb_hreadyout),
        .hrdata    (s_ahb_hrdata),
        .hresp     (s_ahb_hresp),
        .core_rst  (rst),
        .req       (req),
        .req_addr  (req_addr),
        .req_wdata (req_wdata),
        .req_write (req_write),
        .ack       (ack),
        .rsp_rdata (rsp_rdata),
        .rsp_error (rsp_error)
    );

    logic        bist_busy;
    logic        bist_done;
    logic [9:0]  bist_fail;
    logic        bist_result_done;
    logic        comb_busy;
    logic        search_busy;
    logic        search_pending;
    logic        calc_busy;
    logic        queue_empty;
    logic        pkt_active;
    logic        pkt_ok;
    logic        pkt_err;
    logic        res_taken;
    logic [15:0] peer_ready;
`ifdef CPR_REV_B
    logic        res_stall;
`endif

    cpr_regs #(
        .LANES (LANES)
    ) u_regs (
        .clk              (clk),
        .regs_clk         (regs_clk),
`ifdef CPR_LP
        .count_clk        (count_clk),
        .count_active     (count_active),
`endif
        .rst              (rst),
        .regs_active      (regs_active),
        .req              (req),
        .req_addr         (req_addr),
        .req_wdata        (req_wdata),
        .req_write        (req_write),
        .ack              (ack),
        .rsp_rdata        (rsp_rdata),
        .rsp_error        (rsp_error),
        .bist_busy        (bist_busy),
        .bist_fail        (bist_fail),
        .bist_result_done (bist_result_done),
        .comb_busy        (comb_busy),
        .search_busy      (search_busy),
        .search_pending   (search_pending),
        .calc_busy        (calc_busy),
        .queue_empty      (queue_empty),
        .pkt_active       (pkt_active),
        .peer_ready       (peer_ready),
        .pkt_ok           (pkt_ok),
        .pkt_err          (pkt_err),
        .res_taken        (res_taken),
`ifdef CPR_REV_B
        .res_stall        (res_stall),
`endif
        .run              (run),
        .bist_start       (bist_start),
        .base             (base),
        .step             (step),
        .offsets          (offsets),
        .slopes           (slopes),
        .table_rd_en      (table_rd_en),
        .table_rd_table   (table_rd_table),
        .table_rd_addr    (table_rd_addr),
        .table_rd_data    (table_rd_data)
    );

    // ESTIMATE INPUT AND BANKS

`ifdef CPR_WIDE
    logic [3:0]   bank_ce;
    logic [3:0]   bank_we;
    logic [31:0]  bank_addr;
    logic [127:0] bank_wdata;
`else
    logic [7:0]   bank_ce;
    logic [7:0]   bank_we;
    logic [63:0]  bank_addr;
    logic [63:0]  bank_wdata;
`endif
    logic [511:0] bank_rdata;
    logic         rd_req;
    logic [1:0]   rd_bank;
    logic [7:0]   rd_addr;
    logic         rd_gnt;
    logic         take;
    logic [3:0]   take_peer;
    logic [3:0]   comb_peer;
    logic         comb_table;
    logic         comb_done;

    cpr_est_writer u_writer (
        .clk          (clk),
        .rst          (rst),
        .s_est_tvalid (s_est_tvalid),
        .s_est_tready (s_est_tready),
        .s_est_tdata  (s_est_tdata),
        .s_est_tuser  (s_est_tuser),
        .s_est_tlast  (s_est_tlast),
        .bank_ce      (bank_ce),
        .bank_we      (bank_we),
        .bank_addr    (bank_addr),
        .bank_wdata   (bank_wdata),
        .rd_req       (rd_req),
        .rd_bank      (rd_bank),
        .rd_addr      (rd_addr),
        .rd_gnt       (rd_gnt),
        .peer_ready   (peer_ready),
        .take         (take),
        .take_peer    (take_peer),
        .comb_busy    (comb_busy),
        .comb_peer    (comb_peer),
        .bist_busy    (bist_busy),
        .bist_done    (bist_done),
        .pkt_active   (pkt_active),
        .pkt_ok       (pkt_ok),
        .pkt_err      (pkt_err)
    );

    logic        bist_mode;
    logic        bist_bank_ce;
    logic        bist_table_ce;
    logic        bist_we;
    logic [7:0]  bist_addr;
    logic [63:0] bist_wdata;

`ifdef CPR_WIDE
    // Forward banks 0 and 1, reverse banks 2 and 3, each holding the peers of two 256 x 64 banks
    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
        cpr_sram_256x128 u_bank (
            .clk        (clk),
            .ce         (bank_ce[bank]),
            .we         (bank_we[bank]),
            .addr       (bank_addr[8*bank +: 8]),
            .wdata      (bank_wdata),
            .rdata      (bank_rdata[128*bank +: 128]),
            .bist_mode  (bist_mode),
            .bist_ce    (bist_bank_ce),
            .bist_we    (bist_we),
            .bist_addr  (bist_addr),
            .bist_wdata ({2{bist_wdata}})
        );
    end
`else
    for (genvar bank = 0; bank < 8; bank++) begin : g_bank
        cpr_sram_256x64 u_bank (
            .clk        (clk),
            .ce         (bank_ce[bank]),
            .we         (bank_we[bank]),
            .addr       (bank_addr[8*bank +: 8]),
            .wdata      (bank_wdata),
            .rdata      (bank_rdata[64*bank +: 64]),
            .bist_mode  (bist_mode),
            .bist_ce    (bist_bank_ce),
            .bist_we    (bist_we),
            .bist_addr  (bist_addr),
            .bist_wdata (bist_wdata)
        );
    end
`endif

    // COMBINE AND PHASE EXTRACTION

    logic        grp_valid;
    logic        grp_ready;
    logic [34:0] grp_i;
    logic [34:0] grp_q;
    logic        tw_en;
    logic        tw_table;
    logic [6:0]  tw_addr;
    logic [63:0] tw_data;

    cpr_combiner u_comb (
        .clk         (comb_clk),
        .rst         (rst),
        .start       (take),
        .peer        (take_peer),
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
        .clk       (comb_clk),
        .rst       (rst),
        .grp_valid (grp_valid),
        .grp_ready (grp_ready),
        .grp_i     (grp_i),
        .grp_q     (grp_q),
        .start     (take),
        .peer      (take_peer),
        .table_sel (comb_table),
        .tw_en     (tw_en),
        .tw_table  (tw_table),
        .tw_addr   (tw_addr),
        .tw_data   (tw_data),
        .done      (comb_done)
    );

    // PHASE TABLES

    logic [1:0]   table_ce;
    logic [1:0]   table_we;
    logic [13:0]  table_addr;
    logic [63:0]  table_wdata;
    logic [127:0] table_rdata;

    for (genvar index = 0; index < 2; index++) begin : g_table
        cpr_sram_128x64 u_table (
            .clk        (clk),
            .ce         (table_ce[index]),
            .we         (table_we[index]),
            .addr       (table_addr[7*index +: 7]),
            .wdata      (table_wdata),
            .rdata      (table_rdata[64*index +: 64]),
            .bist_mode  (bist_mode),
            .bist_ce    (bist_table_ce),
            .bist_we    (bist_we),
            .bist_addr  (bist_addr[6:0]),
            .bist_wdata (bist_wdata)
        );
    end

    // SEQUENCER

    logic       search_start;
    logic       search_table;
    logic [3:0] search_peer;
    logic       search_free;
    logic       search_table_released;
    logic       search_late;
    logic       result_can_reserve;

    cpr_sequencer u_seq (
        .clk                   (clk),
        .rst                   (rst),
        .run                   (run),
        .peer_ready            (peer_ready),
        .take                  (take),
        .take_peer             (take_peer),
        .comb_busy             (comb_busy),
        .comb_peer             (comb_peer),
        .comb_table            (comb_table),
        .comb_done             (comb_done),
        .search_start          (search_start),
        .search_table          (search_table),
        .search_peer           (search_peer),
        .search_free           (search_free),
        .search_table_released (search_table_released),
        .search_late           (search_late),
        .result_can_reserve    (result_can_reserve),
        .search_pending        (search_pending),
        .bist_done             (bist_done)
    );

    // SEARCH AND RESULTS

    logic        best_valid;
    logic [9:0]  best_h;
    logic [27:0] best_cost;
    logic [3:0]  best_peer;

    cpr_search #(
        .LANES (LANES)
    ) u_search (
        .clk            (lanes_clk),
        .rst            (rst),
        .start          (search_start),
        .table_sel      (search_table),
        .peer           (search_peer),
        .search_free    (search_free),
        .table_released (search_table_released),
        .search_late    (search_late),
        .search_busy    (search_busy),
        .lanes_active   (lanes_active),
        .offsets        (offsets),
        .slopes         (slopes),
        .tw_en          (tw_en),
        .tw_table       (tw_table),
        .tw_addr        (tw_addr),
        .tw_data        (tw_data),
        .ahb_rd_en      (table_rd_en),
        .ahb_rd_table   (table_rd_table),
        .ahb_rd_addr    (table_rd_addr),
        .ahb_rd_data    (table_rd_data),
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

    cpr_result u_result (
        .clk          (clk),
`ifdef CPR_LP
        .queue_clk    (queue_clk),
        .queue_active (queue_active),
`endif
        .rst          (rst),
        .base         (base),
        .step         (step),
        .best_valid   (best_valid),
        .best_h       (best_h),
        .best_cost    (best_cost),
        .best_peer    (best_peer),
        .reserve      (search_start),
        .can_reserve  (result_can_reserve),
        .queue_empty  (queue_empty),
        .calc_busy    (calc_busy),
        .m_res_tvalid (m_res_tvalid),
        .m_res_tready (m_res_tready),
        .m_res_tdata  (m_res_tdata),
`ifdef CPR_REV_B
        .res_stall    (res_stall),
`endif
        .res_taken    (res_taken)
    );

    // MEMORY TEST

    cpr_mbist u_mbist (
        .clk           (bist_clk),
        .rst           (rst),
        .start         (bist_start),
        .busy          (bist_busy),
        .done          (bist_done),
        .fail          (bist_fail),
        .result_done   (bist_result_done),
        .bist_mode     (bist_mode),
        .bist_bank_ce  (bist_bank_ce),
        .bist_table_ce (bist_table_ce),
        .bist_we       (bist_we),
        .bist_addr     (bist_addr),
        .bist_wdata    (bist_wdata),
        .bank_rdata    (bank_rdata),
        .table_rdata   (table_rdata),
        .bist_active   (bist_active)
    );

endmodule
