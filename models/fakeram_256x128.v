// Behavioural model of the 256 x 128 single-port SRAM macro.
`ifndef SYNTHESIS
`include "models/cpr_mem_fault.svh"
`endif

module fakeram_256x128 (
    output reg [127:0] rd_out,
    input      [7:0]   addr_in,
    input              we_in,
    input      [127:0] wd_in,
    input              clk,
    input              ce_in
);

    reg [127:0] mem [0:255];

`ifndef SYNTHESIS
    int fault_index;
    initial fault_index = cpr_mem_fault::attach($sformatf("%m"), 128, 256);
`endif

    // A write cycle also updates rd_out, with the word as it was before the write.
    // After a cycle without an access the output is unknown, as in the macro's
    // own model, so that no design can lean on a held output.
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                mem[addr_in] <= wd_in;
            end
`ifdef SYNTHESIS
            rd_out <= mem[addr_in];
`else
            rd_out <= 128'(cpr_mem_fault::stuck_word(fault_index, addr_in, mem[addr_in]));
`endif
        end else begin
            rd_out <= 'x;
        end
    end

endmodule
