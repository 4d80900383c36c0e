// The macro sees the same enables, and the same address and write data wherever it reads them.
module bank_check (
    input        clk,
    input        ce,
    input        we,
    input [7:0]  addr,
    input [63:0] wdata,
    input        bist_mode,
    input        bist_ce,
    input        bist_we,
    input [7:0]  bist_addr,
    input [63:0] bist_wdata
);

    wire        gold_ce;
    wire        gold_we;
    wire [7:0]  gold_addr;
    wire [63:0] gold_wdata;
    wire        lp_ce;
    wire        lp_we;
    wire [7:0]  lp_addr;
    wire [63:0] lp_wdata;

    bank_gold gold (
        .clk (clk), .ce (ce), .we (we), .addr (addr), .wdata (wdata), .rdata (),
        .bist_mode (bist_mode), .bist_ce (bist_ce), .bist_we (bist_we), .bist_addr (bist_addr),
        .bist_wdata (bist_wdata),
        .ram_ce (gold_ce), .ram_we (gold_we), .ram_addr (gold_addr), .ram_wdata (gold_wdata)
    );

    bank_lp lp (
        .clk (clk), .ce (ce), .we (we), .addr (addr), .wdata (wdata), .rdata (),
        .bist_mode (bist_mode), .bist_ce (bist_ce), .bist_we (bist_we), .bist_addr (bist_addr),
        .bist_wdata (bist_wdata),
        .ram_ce (lp_ce), .ram_we (lp_we), .ram_addr (lp_addr), .ram_wdata (lp_wdata)
    );

    always @* begin
        same_enables: assert (gold_ce == lp_ce && gold_we == lp_we);
        same_address: assert (!gold_ce || gold_addr == lp_addr);
        same_write_data: assert (!(gold_ce && gold_we) || gold_wdata == lp_wdata);
    end

endmodule
