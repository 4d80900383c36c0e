# CLOCKS

set clk_period $core_period
set hclk_period $fabric_period

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# PORT BUDGETS

set ahb_budget 1100

# Bound on the asynchronous core reset: one core period.
set reset_bound $core_period

source [file join [file dirname [info script]] .. interfaces.sdc]

# TEST CONTROLS

# Layout runs with scan_en free, so that the scan paths get hold repair and the
# registers behind clock gates stay timed. Its paths to hclk registers count as
# clk-to-hclk crossings and take the crossing bound.
set_input_delay {*}$core -max $core_scan_budget [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# test_mode is static: the TAP sets it before the test clocks start and holds
# it for the whole test, so none of its paths is timed.
set_false_path -from [get_ports test_mode]
