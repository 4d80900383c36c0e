set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl
set corners {slow fast}
set design $::env(ROUTE_CHECK_DB)
source $flow_dir/load.tcl
set reports $::env(RESULTS)/reports
set_thread_count $route_threads

# The check routes a copy of the design globally and changes nothing. Its
# verdict line names the tightest area, which the report keeps.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
utl::teeStringBegin
set routable [check_routability -allow_congestion -congestion_iterations $route_congestion_iterations \
    -report_file $reports/crowded.rpt]
set log [utl::teeStringEnd]
if {![regexp -line {GRT-9041\] (.*)$} $log -> verdict]} {
    error "the routability check printed no verdict"
}

set report [open $reports/routability.txt w]
puts $report "layout $::env(ROUTE_CHECK_DB)"
puts $report "routable $routable"
puts $report $verdict
close $report
