`timescale 1ns / 1ps

// A second top beside the bench. It prints a few core registers that have no
// initial value, before the first clock edge, so that the check can see from
// which state the run started.
module reset_start_probe;

    initial begin
        #0.2;
        $display("START %h %h %h", cpr_tb.dut.u_regs.base_q, cpr_tb.dut.u_regs.packets_q,
                 cpr_tb.dut.g_bank[0].u_bank.u_ram.mem[0]);
    end

endmodule
