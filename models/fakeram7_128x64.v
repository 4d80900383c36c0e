// Behavioural model of the 128 x 64 single-port SRAM macro.
`ifndef SYNTHESIS
`include "models/cpr_mem_fault.svh"
`endif

module fakeram7_128x64 (
    output reg [63:0] rd_out,
    input      [6:0]  addr_in,
    input             we_in,
    input      [63:0] wd_in,
    input             clk,
    input             ce_in
);

    reg [63:0] mem [0:127];

`ifndef SYNTHESIS
    int fault_index;
    initial fault_index = cpr_mem_fault::attach($sformatf("%m"), 64, 128);
`endif

    // A write cycle also updates rd_out, with the word as it was before the write
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                mem[addr_in] <= wd_in;
            end
`ifdef SYNTHESIS
            rd_out <= mem[addr_in];
`else
            rd_out <= 64'(cpr_mem_fault::stuck_word(fault_index, addr_in, mem[addr_in]));
`endif
        end
    end

endmodule
