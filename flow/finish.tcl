set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set spare_patch_reserve 0               ;# sign-off bounds from here on
set corners {slow fast typical}
set design $::env(RESULTS)/$::env(ROUTED_STAGE).odb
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

source $flow_dir/final_timing.tcl
