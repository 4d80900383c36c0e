// Estimate bank: one 256 x 64 macro with the BIST port muxes in front of it.
module cpr_sram_256x64 (
    input  logic        clk,
    input  logic        ce,
    input  logic        we,
    input  logic [7:0]  addr,
    input  logic [63:0] wdata,
    output logic [63:0] rdata,
    input  logic        bist_mode,
    input  logic        bist_ce,
    input  logic        bist_we,
    input  logic [7:0]  bist_addr,
    input  logic [63:0] bist_wdata
);

    logic        ram_ce;
    logic        ram_we;
    logic [7:0]  ram_addr;
    logic [63:0] ram_wdata;

    assign ram_ce = bist_mode ? bist_ce : ce;
    assign ram_we = bist_mode ? bist_we : we;
`ifdef CPR_LP
    // Every data and address pin of the macro loads its net with 5 fF, and the write data and
    // address are shared by all eight banks, so a bank sees them only when it is enabled.
    assign ram_addr = bist_mode ? bist_addr : (ce ? addr : '0);
    assign ram_wdata = bist_mode ? bist_wdata : (we ? wdata : '0);
`else
    assign ram_addr = bist_mode ? bist_addr : addr;
    assign ram_wdata = bist_mode ? bist_wdata : wdata;
`endif

    fakeram_256x64 u_ram (
        .rd_out  (rdata),
        .addr_in (ram_addr),
        .we_in   (ram_we),
        .wd_in   (ram_wdata),
        .clk     (clk),
        .ce_in   (ram_ce)
    );

endmodule
