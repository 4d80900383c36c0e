# CLOCKS

set clk_period $core_period
set hclk_period $fabric_period

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# TEST CONTROLS

# Functional operation holds both test inputs low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# PORT BUDGETS

set ahb_budget 1100

# Bound on the asynchronous core reset: one core period.
set reset_bound $core_period

source [file join [file dirname [info script]] .. interfaces.sdc]
