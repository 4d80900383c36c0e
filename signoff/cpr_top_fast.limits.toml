# Llanrwst-CPR: the specification's targets for the 1.25 GHz speed grade, level cpr_top_fast (one flat level, revision B's function).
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
macro_mw = { fakeram_256x64 = 6.67, fakeram7_128x64 = 3.89 } # the given estimates, scaled from 1.125 to 1.25 GHz

# CLOCKS

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.800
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
input_ns = [0.0, 0.320]            # 40% of the period, as 356 of 889 ps
output_ns = [0.0, 0.320]

[[timing.port]]
name = ["m_res_*"]
modes = ["func"]
input_ns = [0.0, 0.400]            # 50% of the period, as 445 of 889 ps
output_ns = [0.0, 0.400]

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
figure = "bench_lanes"             # FIGURE lanes, printed by the workload run
min = 12
max = 20

[[goal]]
figure = "search_overhead_cycles"  # FIGURE peer_cycles: mean cycles between result beats in steady state
value = "bench_peer_cycles - 32768 / bench_lanes"
max = 99

[[goal]]
figure = "peer_rate_per_us"        # peers searched per microsecond at 1.25 GHz
value = "1000 / (bench_peer_cycles * 0.8)"
min = 0.719                        # 20 lanes with the full 99 cycles of overhead

[[goal]]
figure = "workload_ns"             # the power-virus run: at most 20,000 core cycles
max = 16000

# MARGIN, KEPT THROUGH THE PIN-COMPATIBLE RE-SPIN

[[goal]]
figure = "setup_slack_ns"          # the grade's +22.2 ps at SS, less what a placement may move
min = 0.019

[[goal]]
figure = "hold_slack_ns"           # the grade's +10.8 ps at FF
min = 0.010

# OUTLINE, FIXED AT RTL FREEZE

[[goal]]
figure = "die_area_um2"            # 174.150 x 116.100 um: 3:2 at 56% utilisation of the frozen netlist
min = 20218
max = 20219

[[goal]]
figure = "die_aspect"              # width over height, 3:2
value = "die_width_um / die_height_um"
min = 1.499
max = 1.501
