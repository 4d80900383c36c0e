// Behavioural model of the 256 x 128 single-port SRAM macro.
module fakeram_256x128 (
    output reg [127:0] rd_out,
    input      [7:0]   addr_in,
    input              we_in,
    input      [127:0] wd_in,
    input              clk,
    input              ce_in
);

    reg [127:0] mem [0:255];

    // A write cycle also updates rd_out, with the word as it was before the write.
    // After a cycle without an access the output is unknown, as in the macro's
    // own model, so that no design can lean on a held output.
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                mem[addr_in] <= wd_in;
            end
            rd_out <= mem[addr_in];
        end else begin
            rd_out <= 'x;
        end
    end

endmodule
