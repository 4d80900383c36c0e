# CLOCKS

set clk_period 10000
set hclk_period 10000

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# TEST CONTROLS

# The tester shifts with test mode and scan enable held high.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# PORT BUDGETS

set est_budget 3000
set res_budget 3000
set ahb_budget 3000

# Bound on the asynchronous core reset: 70% of the shift period.
set reset_bound 7000

source [file join [file dirname [info script]] .. interfaces.sdc]
