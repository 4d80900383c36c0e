// Wide estimate bank: one 256 x 128 macro with the BIST port muxes in front of it.
module cpr_sram_256x128 (
    input  logic         clk,
    input  logic         ce,
    input  logic         we,
    input  logic [7:0]   addr,
    input  logic [127:0] wdata,
    output logic [127:0] rdata,
    input  logic         bist_mode,
    input  logic         bist_ce,
    input  logic         bist_we,
    input  logic [7:0]   bist_addr,
    input  logic [127:0] bist_wdata
);

    logic         ram_ce;
    logic         ram_we;
    logic [7:0]   ram_addr;
    logic [127:0] ram_wdata;

    assign ram_ce = bist_mode ? bist_ce : ce;
    assign ram_we = bist_mode ? bist_we : we;
    assign ram_addr = bist_mode ? bist_addr : addr;
    assign ram_wdata = bist_mode ? bist_wdata : wdata;

    fakeram_256x128 u_ram (
        .rd_out  (rdata),
        .addr_in (ram_addr),
        .we_in   (ram_we),
        .wd_in   (ram_wdata),
        .clk     (clk),
        .ce_in   (ram_ce)
    );

endmodule
