# Llanrwst-CPR: the specification's targets for the wide-bank derivative cpr_top_wide (one flat level, revision B's function at 1.125 GHz) with four 256x128 banks in cpr_top's outline.
# Times in ns. The SDC itself is in ps and fF, as the kit's libraries are.

kind = "block"
kit = "asap7"
cells = 100000                     # ceiling: twice the 50,000-cell estimate

[limits]
ir_drop_pct = 2.4                  # 3% per rail at 1.25 times the power-virus power; static drop is linear in current

[routing]
top_layer = "M7"                   # signals on M1-M7
top_supply_layer = "M9"            # M8 and M9 carry power only

[power]
macro_mw = { fakeram_256x128 = 12.0, fakeram7_128x64 = 3.5 }  # a wide bank serves two 256x64 banks' accesses at twice the bits: 2 x 6 mW
mode = "func"                      # the drop is judged at the virus power, as for cpr_top
corner = "TT"
workload = "test=workload"         # the power-virus run
from_ns = "virus_from_ns"          # the window of full load, as the workload prints it
to_ns = "virus_to_ns"

# CLOCKS

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

# PORT BUDGETS, FUNCTIONAL MODE

[[timing.port]]
name = ["s_est_*"]
modes = ["func"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.356]

[[timing.port]]
name = ["m_res_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["s_ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

[[timing.port]]
name = ["hresetn"]                 # the AHB bus reset, released on an hclk edge
modes = ["func"]
input_ns = [0.0, 1.1]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 30]
output_pct = [0, 30]

# PORT BUDGETS, SCAN SHIFT

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]

# DRIVERS AND LOADS, EVERY MODE

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# GOALS

[[goal]]
figure = "bench_lanes"             # FIGURE lanes, printed by the workload run: cpr_top's 20, so throughput does not fall
min = 20
max = 20

[[goal]]
figure = "bench_peer_cycles"       # FIGURE peer_cycles: cpr_top's 1,664 cycles between result beats, or fewer
max = 1664

[[goal]]
figure = "search_overhead_cycles"  # FIGURE peer_cycles: mean cycles between result beats in steady state
value = "bench_peer_cycles - 32768 / bench_lanes"
max = 99

[[goal]]
figure = "workload_ns"             # the power-virus run: at most 20,000 core cycles
max = 17780

# OUTLINE OF cpr_top, FIXED AT RTL FREEZE

[[goal]]
figure = "die_area_um2"            # 174.150 x 116.100 um: 3:2 at 56% utilisation of the frozen netlist
min = 20218
max = 20219

[[goal]]
figure = "die_aspect"              # width over height, 3:2
value = "die_width_um / die_height_um"
min = 1.499
max = 1.501
