# CLOCKS

create_clock -name clk -period $core_period [get_ports clk]
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# TEST CONTROLS

# The timing views are for functional operation.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# CLOCK CROSSINGS

# The views keep the bounds of the functional constraints on the crossings
# and leave the drivers and loads to the chip, so that no arc carries a
# driving cell of this block's choosing.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# No hold check on the asynchronous reset pin.
set_false_path -hold -from [get_ports rst_n]
# Core to fabric crossings: one fabric period.
set_max_delay $fabric_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Fabric to core crossings: one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# No hold check from the core clock into the fabric's synchronisers.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# No hold check from the fabric clock into the core's synchronisers.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
