set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set corners {slow fast typical}
set design $::env(RESULTS)/8_route.odb
source $flow_dir/load.tcl
set results $::env(RESULTS)
set reports $results/reports
set micron [$block getDbUnitsPerMicron]

# FILL

# Every row is filled so that the wells run unbroken from tap to tap.
filler_placement $filler_cells
global_connect
check_placement -verbose

# Rows that share a height are compared by the sum of their widths against
# the widths of the cells standing on them.
set row_width [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict incr row_width [$box yMin] [$box dx]
}
set cell_width [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict incr cell_width [$box yMin] [$box dx]
}
set gaps 0
dict for {y width} $row_width {
    set used [expr {[dict exists $cell_width $y] ? [dict get $cell_width $y] : 0}]
    if {$used != $width} {
        incr gaps
        puts [format "Rows at y %.3f um have %.3f um unfilled" [expr {double($y) / $micron}] \
            [expr {double($width - $used) / $micron}]]
    }
}
if {$gaps} {
    error "$gaps row heights are not filled"
}

# FINAL VIEWS

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells $physical_cells $results/final.v

# TIMING ON EXTRACTED WIRES

# The port budgets follow the mean clock arrival on the extracted wires.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)

set summary [open $reports/final.txt w]
foreach {corner check} {slow max fast min} {
    set scene [sta::find_scene $corner]
    set side [expr {$check eq "max" ? "setup" : "hold"}]
    puts $summary [format "%s_wns_ps %.1f" $side [expr {1e12 * [sta::worst_slack_scene $scene $check]}]]
    puts $summary [format "%s_tns_ps %.1f" $side [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $check]}]]
}
close $summary
foreach corner $corners {
    report_clock_latency -scenes $corner > $reports/final_latency_$corner.txt
}
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} > $reports/final_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 > $reports/final_hold.txt
