set eco_dir [file dirname [info script]]
set flow_dir $eco_dir/../flow
source $flow_dir/settings.tcl
source $eco_dir/settings.tcl
set corners {slow fast}
set design $::env(ECO_RESULTS)/1_straps.odb
source $flow_dir/load.tcl
set results $::env(ECO_RESULTS)
set reports $results/reports
file mkdir $reports
set micron [$block getDbUnitsPerMicron]
set_thread_count $route_threads

proc um {value} {
    return [expr {double($value) / $::micron}]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CLOCK BUFFERS

# The tree's buffers are those of the tree's masters that drive a clock net.
set tree_buffers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $clock_buffers} continue
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "CLOCK"} {
            lappend tree_buffers $inst
        }
    }
}
if {[llength $tree_buffers] == 0} {
    error "no clock tree buffers found"
}

# LANE ARRAY

set bin [expr {round($lane_bin * $micron)}]
set lane_count [dict create]
foreach inst [$block getInsts] {
    if {![string match $lane_registers [$inst getName]]} continue
    lassign [centre $inst] x y
    dict incr lane_count [list [expr {$x / $bin}] [expr {$y / $bin}]]
}
proc in_array {x y} {
    set key [list [expr {$x / $::bin}] [expr {$y / $::bin}]]
    return [expr {[dict exists $::lane_count $key] && [dict get $::lane_count $key] >= $::lane_bin_registers}]
}

# Bins outside the array that hold rows: the edges of the array and the rows
# between lane groups, where a buffer may go.
set open_bins {}
foreach row [$block getRows] {
    set box [$row getBBox]
    for {set x [expr {[$box xMin] / $bin}]} {$x * $bin < [$box xMax]} {incr x} {
        set key [list $x [expr {[$box yMin] / $bin}]]
        if {[dict exists $lane_count $key] && [dict get $lane_count $key] >= $lane_bin_registers} continue
        dict set open_bins $key $lane_bin_buffers
    }
}

# HOT SPOTS

# A clock buffer in a treated tile moves beside the nearest M5 strap of the
# tile's rail, so that its current reaches the grid through the strap's via
# stack instead of along the thin rails.
set hot_tiles {}
set handle [open $::env(ECO_HOTSPOTS)]
while {[gets $handle line] >= 0} {
    if {[lindex $line 0] ne "tile"} continue
    lassign $line kind net x0 y0 x1 y1 drop
    lappend hot_tiles [list $net [expr {round($x0 * $micron)}] [expr {round($y0 * $micron)}] \
        [expr {round($x1 * $micron)}] [expr {round($y1 * $micron)}]]
}
close $handle

# Bins in hot tiles take no buffer.
foreach tile $hot_tiles {
    lassign $tile net x0 y0 x1 y1
    dict for {key value} $open_bins {
        lassign $key column row
        if {$column * $bin >= $x0 && $column * $bin < $x1 && $row * $bin >= $y0 && $row * $bin < $y1} {
            dict set open_bins $key 0
        }
    }
}

set rows [lmap row [$block getRows] {
    set box [$row getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]

# Columns of the net's M5 straps that cross a row at the given height.
proc strap_columns {net y0 y1} {
    set columns {}
    set y [expr {($y0 + $y1) / 2}]
    foreach swire [[$::block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $::strap_layer} continue
            if {$y1 < [$box yMin] || $y0 > [$box yMax]} continue
            set column [expr {([$box xMin] + [$box xMax]) / 2}]
            foreach row $::rows {
                lassign $row x0 y0 x1 y1
                if {$column > $x0 && $column < $x1 && $y >= $y0 && $y < $y1} {
                    lappend columns $column
                    break
                }
            }
        }
    }
    return $columns
}

# TARGETS

set moves {}
set inside_before 0
foreach inst $tree_buffers {
    lassign [centre $inst] x y
    set target {}
    set reason {}
    foreach tile $hot_tiles {
        lassign $tile net x0 y0 x1 y1
        if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} continue
        set best {}
        set box [$inst getBBox]
        foreach column [strap_columns $net [$box yMin] [$box yMax]] {
            set distance [expr {abs($column - $x)}]
            if {$distance > $hot_move_limit * $micron} continue
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $column]
            }
        }
        if {$best ne "" && [lindex $best 0] > 0.5 * $micron} {
            set target [list [lindex $best 1] $y]
            set reason "hot $net"
        }
    }
    if {[in_array $x $y]} {
        incr inside_before
        if {$target eq ""} {
            set best {}
            dict for {key value} $open_bins {
                if {$value < 1} continue
                lassign $key column row
                set bx [expr {$column * $bin + $bin / 2}]
                set by [expr {$row * $bin + $bin / 2}]
                set distance [expr {hypot($bx - $x, $by - $y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $bx $by]
                }
            }
            if {$best ne "" && [lindex $best 0] <= $lane_move_limit * $micron} {
                set target [lrange $best 1 2]
                set reason "lane array"
                dict incr open_bins [list [expr {[lindex $target 0] / $bin}] [expr {[lindex $target 1] / $bin}]] -1
            }
        }
    }
    if {$target ne ""} {
        lappend moves $inst $target $reason [list $x $y]
    }
}
puts "Clock tree buffers: [llength $tree_buffers], in the lane array before: $inside_before, to move: [expr {[llength $moves] / 4}]"

# MOVE AND LEGALISE

# Only the moved buffers may move: every other cell is held in place while the
# placer legalises them.
global_route -start_incremental
set moved_names {}
foreach {inst target reason start} $moves {
    lassign $target tx ty
    set master [$inst getMaster]
    $inst setLocation [expr {$tx - [$master getWidth] / 2}] [expr {$ty - [$master getHeight] / 2}]
    lappend moved_names [$inst getName]
}
set held {}
foreach inst [$block getInsts] {
    if {[$inst getName] in $moved_names || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus FIRM
    lappend held $inst
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# The wires of every net on a moved buffer are taken up and routed again. A
# buffer that the placer put back where it stood keeps its wires.
set touched {}
set really_moved {}
foreach {inst target reason start} $moves {
    if {[centre $inst] eq $start} continue
    lappend really_moved $inst
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[lsearch -exact $touched $net] < 0} {
            lappend touched $net
        }
    }
}
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

# HOLD

# The moved leaf buffers shift some arrivals, which takes hold margin from
# the paths between their registers and their neighbours'. Hold is repaired
# on the new routes to the flow's margin. Only the new delay buffers are
# legalised, and only their nets routed.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(SDC)
set hold [sta::find_scene fast]
set hold_before [expr {1e12 * [sta::worst_slack_scene $hold min]}]
set known [dict create]
foreach inst [$block getInsts] {
    dict set known [$inst getName] 1
}
# Every cell of the start is held as it is, so that the repair only adds.
set start_cells [get_cells *]
set_dont_touch $start_cells
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
unset_dont_touch $start_cells
set added {}
set held {}
foreach inst [$block getInsts] {
    if {![dict exists $known [$inst getName]]} {
        lappend added $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
set repaired {}
foreach inst $added {
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[lsearch -exact $repaired $net] < 0} {
            lappend repaired $net
        }
    }
}
foreach net $repaired {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
estimate_parasitics -global_routing
set hold_after [expr {1e12 * [sta::worst_slack_scene $hold min]}]
puts [format "Hold at the fast corner on global routes: %.1f ps before repair, %.1f ps after, %d buffers added" \
    $hold_before $hold_after [llength $added]]

# RECORD

set inside_after 0
set record [open $reports/clock_moves.txt w]
foreach inst $tree_buffers {
    lassign [centre $inst] x y
    incr inside_after [in_array $x $y]
}
foreach {inst target reason start} $moves {
    if {$inst ni $really_moved} continue
    lassign $start sx sy
    lassign [centre $inst] x y
    puts $record [format "moved %s %s from %.3f %.3f to %.3f %.3f (%.2f um, %s)" [$inst getName] [[$inst getMaster] getName] \
        [um $sx] [um $sy] [um $x] [um $y] [um [expr {abs($x - $sx) + abs($y - $sy)}]] $reason]
}
puts $record "tree_buffers [llength $tree_buffers]"
puts $record "in_lane_array_before $inside_before"
puts $record "in_lane_array_after $inside_after"
puts $record "moved [llength $really_moved]"
puts $record "nets_rerouted [expr {[llength $touched] + [llength $repaired]}]"
puts $record "hold_buffers [llength $added]"
puts $record [format "hold_before_repair_ps %.1f" $hold_before]
puts $record [format "hold_after_repair_ps %.1f" $hold_after]
close $record
puts "Clock tree buffers in the lane array: $inside_before before, $inside_after after; nets to route again: [llength $touched]"

# DETAILED ROUTE

lassign [split $signal_layers -] bottom_layer top_layer
utl::teeStringBegin
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter $route_iterations -verbose 1
set log [utl::teeStringEnd]
if {![regexp {.*Number of violations = (\d+)} $log -> violations]} {
    error "the router printed no violation count"
}
set summary [open $reports/route.txt w]
puts $summary "router_violations $violations"
close $summary

write_db $results/8_route.odb
