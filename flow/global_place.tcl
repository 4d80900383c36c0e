set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set corners {slow fast}
set design $::env(RESULTS)/3_pins.odb
source $flow_dir/load.tcl
set results $::env(RESULTS)
set micron [$block getDbUnitsPerMicron]

# LANE ARRAY

# The lane array east of the tables toggles every cycle. A partial blockage
# holds it to the block's average density, so that its current spreads over
# as many straps as the rest of the block, unless the level sets a density
# of its own.
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
set row_area 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set average [expr {int(ceil(100 * $cell_area / $row_area))}]
set lane_density [expr {[info exists lane_array_density] ? $lane_array_density : $average}]

set table_column_end 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $table_master} {
        set table_column_end [expr {max($table_column_end, [[$inst getBBox] xMax])}]
    }
}
set core [$block getCoreArea]
set lane_west [expr {double($table_column_end) / $micron + $pin_halo}]
set lane_blockage [create_blockage -region [list $lane_west [expr {double([$core yMin]) / $micron}] \
    [expr {double([$core xMax]) / $micron}] [expr {double([$core yMax]) / $micron}]] -max_density $lane_density]
puts "Lane array east of $lane_west um held to $lane_density% density"

# GLOBAL PLACEMENT

global_placement -timing_driven -virtual_cts -density $placement_density

# The blockage has done its work once the cells are spread. Left in place it
# would cover the taps, which the placement checks refuse.
odb::dbBlockage_destroy $lane_blockage

# SPARE CELLS

source $flow_dir/spares.tcl

# SCAN CHAINS

source $flow_dir/scan_stitch.tcl

write_db $results/4_global.odb
write_def $results/4_global.def
