# DRIVERS AND LOADS

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have a typical view only, so they take twice the derate of the
# cells. The pattern takes whichever bank macro the level's libraries hold.
set macros [get_lib_cells {*/fakeram*}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros

# CLOCK ARRIVAL

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# ESTIMATE STREAM

set est_inputs [get_ports {s_est_tvalid s_est_tdata[*] s_est_tuser[*] s_est_tlast}]
set_input_delay {*}$core -max $est_budget $est_inputs
set_input_delay {*}$core -min 0 $est_inputs
set_output_delay {*}$core -max $est_budget [get_ports s_est_tready]
set_output_delay {*}$core -min 0 [get_ports s_est_tready]

# RESULT STREAM

set res_outputs [get_ports {m_res_tvalid m_res_tdata[*]}]
set_input_delay {*}$core -max $res_budget [get_ports m_res_tready]
set_input_delay {*}$core -min 0 [get_ports m_res_tready]
set_output_delay {*}$core -max $res_budget $res_outputs
set_output_delay {*}$core -min 0 $res_outputs

# AHB-LITE SLAVE

set ahb_inputs [get_ports {hresetn s_ahb_hsel s_ahb_haddr[*] s_ahb_htrans[*] s_ahb_hwrite s_ahb_hsize[*] s_ahb_hwdata[*] s_ahb_hready}]
set ahb_outputs [get_ports {s_ahb_hreadyout s_ahb_hrdata[*] s_ahb_hresp}]
set_input_delay {*}$fabric -max $ahb_budget $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max $ahb_budget $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# SCAN CHAINS

# Chain 7 holds the hclk registers and the other seven the clk registers.
set core_scan_budget [expr {ceil(0.3 * $clk_period)}]
set fabric_scan_budget [expr {ceil(0.3 * $hclk_period)}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max $core_scan_budget $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max $core_scan_budget $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max $fabric_scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric -max $fabric_scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[7]}]

# CORE RESET

# rst_n is asynchronous. Its two-stage synchroniser takes both edges, so in
# functional operation its wires are bounded by one core period, and a hold
# check means nothing for it. In shift the tester changes it between test
# clocks and the synchroniser's bypass takes it straight to the core reset and
# the stream port gates, so there the bound leaves the outputs their 30%
# budget within one shift period.
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_n]
# No hold check on the asynchronous reset pin.
set_false_path -hold -from [get_ports rst_n]

# CLOCK CROSSINGS

# Every path between clk and hclk ends in a two-stage synchroniser or in a
# register that loads only after a synchronised request. One destination
# period bounds each, so that held data settles before the request is seen,
# and hold is not checked across the clocks.
set_max_delay $fabric_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Fabric to core crossings: one functional core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# No hold check from the core clock into the fabric's synchronisers.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# No hold check from the fabric clock into the core's synchronisers.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
