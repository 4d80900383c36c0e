set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl
set corners {slow fast}
set design $::env(ROUTE_CHECK_DB)
source $flow_dir/load.tcl
set reports $::env(RESULTS)/reports
set_thread_count $route_threads

set_global_routing_layer_adjustment $signal_layers $route_adjustment
set routable [check_routability -allow_congestion -congestion_iterations $route_congestion_iterations \
    -report_file $reports/crowded.rpt]
catch {grt::crowded} crowded
puts "crowded: $crowded"
