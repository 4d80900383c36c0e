set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set corners {slow fast}
set design $::env(RESULTS)/4_global.odb
source $flow_dir/load.tcl
set results $::env(RESULTS)

# REPAIR

# scan_en reaches every flop, so a fanout limit on its port gives it a buffer
# tree. The limit holds for this repair alone and is no design rule.
set_max_fanout 32 [get_ports scan_en]
estimate_parasitics -placement
repair_design

# With ideal clocks the setup repair here mends the scan_en tree and the
# longest data paths before the clock tree is built. Hold waits for the tree.
repair_timing -setup -setup_margin $setup_margin
global_connect

# DETAILED PLACEMENT

detailed_placement
check_placement -verbose

write_db $results/5_place.odb
write_def $results/5_place.def
write_verilog $results/5_place.v
