set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set corners {slow fast}
set design $::env(RESULTS)/6_cts.odb
source $flow_dir/load.tcl
set results $::env(RESULTS)
set reports $results/reports
set_thread_count $route_threads

# GLOBAL ROUTE

# The route is taken with whatever overflow it ends on, so that the overflow
# and its places are reported before the stage stops on it.
proc route_globally {report} {
    utl::teeStringBegin
    global_route -verbose -allow_congestion -congestion_iterations $::route_congestion_iterations \
        -congestion_report_file $report
    set log [utl::teeStringEnd]
    set total {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$}
    if {![regexp -line $total $log -> overflow]} {
        error "the global route printed no congestion total"
    }
    puts "Global route overflow: $overflow"
    return $overflow
}

set_global_routing_layer_adjustment $signal_layers $route_adjustment
route_globally $reports/congestion.rpt

# TIMING ON GLOBAL ROUTES

# The port budgets follow the mean clock arrival, so the constraints are read
# again once the wires are known. The same holds after extraction below.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(SDC)
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_connect
detailed_placement
check_placement -verbose

# The repairs moved and added cells, so their nets are routed again.
set overflow [route_globally $reports/congestion.rpt]
estimate_parasitics -global_routing

set summary [open $reports/global_route.txt w]
set setup [sta::find_scene slow]
set hold [sta::find_scene fast]
puts $summary "overflow $overflow"
puts $summary [format "setup_wns_ps %.1f" [expr {1e12 * [sta::worst_slack_scene $setup max]}]]
puts $summary [format "setup_tns_ps %.1f" [expr {1e12 * [sta::total_negative_slack_scene_cmd $setup max]}]]
puts $summary [format "hold_wns_ps %.1f" [expr {1e12 * [sta::worst_slack_scene $hold min]}]]
puts $summary [format "hold_tns_ps %.1f" [expr {1e12 * [sta::total_negative_slack_scene_cmd $hold min]}]]
close $summary
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} > $reports/global_route_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 > $reports/global_route_hold.txt
write_db $results/7_global_route.odb

# Detailed routing starts only from a global route without overflow.
if {$overflow > 0} {
    error "global route ends with an overflow of $overflow, see $reports/congestion.rpt"
}

# DETAILED ROUTE

lassign [split $signal_layers -] bottom_layer top_layer
utl::teeStringBegin
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter $route_iterations -verbose 1
set log [utl::teeStringEnd]

# The router's count of violations is the last one it prints.
if {![regexp {.*Number of violations = (\d+)} $log -> violations]} {
    error "the router printed no violation count"
}

# TIMING ON ROUTED WIRES

# The database is written ahead of extraction, which drops the router's patches.
write_db $results/8_route.odb
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/8_route.spef
read_spef $results/8_route.spef
read_sdc $::env(SDC)

set summary [open $reports/route.txt w]
puts $summary "router_violations $violations"
foreach {corner check} {slow max fast min} {
    set scene [sta::find_scene $corner]
    set side [expr {$check eq "max" ? "setup" : "hold"}]
    puts $summary [format "%s_wns_ps %.1f" $side [expr {1e12 * [sta::worst_slack_scene $scene $check]}]]
    puts $summary [format "%s_tns_ps %.1f" $side [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $check]}]]
}
close $summary
