rtl/cpr_sync.sv
rtl/cpr_reset_sync.sv
rtl/cpr_clock_gate.sv
rtl/cpr_sram_256x64.sv
rtl/cpr_sram_256x128.sv
rtl/cpr_sram_128x64.sv
rtl/cpr_ahb_slave.sv
rtl/cpr_regs.sv
rtl/cpr_est_writer.sv
rtl/cpr_combiner.sv
rtl/cpr_cordic.sv
rtl/cpr_sequencer.sv
rtl/cpr_lane.sv
rtl/cpr_reduce.sv
rtl/cpr_search.sv
rtl/cpr_result.sv
rtl/cpr_mbist.sv
rtl/cpr_top.sv
