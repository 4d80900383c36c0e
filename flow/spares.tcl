# SPARE CLUSTERS
# Sourced by the global placement stage once the cells are spread and before
# the scan stitch, so that each spare flop joins a chain like any register.

set spare_db [ord::get_db]
set spare_micron [$block getDbUnitsPerMicron]
set spare_core [$block getCoreArea]
set spare_site [expr {round($site_width * $spare_micron)}]
set spare_row [expr {round($row_height * $spare_micron)}]

proc spare_master {name} {
    set master [$::spare_db findMaster $name]
    if {$master eq "NULL"} {
        error "spare cell master $name not in the libraries"
    }
    return $master
}

# Rectangles where no cluster may stand: every macro with its pin halo.
set spare_keep_out {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set margin [expr {round($pin_halo * $spare_micron)}]
    lappend spare_keep_out [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

proc spare_free {x y} {
    set core $::spare_core
    if {$x < [$core xMin] || $x > [$core xMax] - 8 * $::spare_row} { return 0 }
    if {$y < [$core yMin] || $y > [$core yMax] - 4 * $::spare_row} { return 0 }
    foreach box $::spare_keep_out {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 0 }
    }
    return 1
}

# REGISTERS TO REACH

set spare_registers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDFH* $master] && ![string match DFF* $master]} continue
    lassign [$inst getLocation] x y
    lappend spare_registers [list $x $y]
}

# GRID

# The grid is centred on the core. A point that falls on a macro or its halo
# gets no cluster, and the registers it would have served are picked up below.
set pitch [expr {round($spare_pitch * $spare_micron)}]
set core_width [expr {[$spare_core dx]}]
set core_height [expr {[$spare_core dy]}]
set columns [expr {int(ceil(double($core_width) / $pitch))}]
set rows [expr {int(ceil(double($core_height) / $pitch))}]
set x_start [expr {[$spare_core xMin] + ($core_width - ($columns - 1) * $pitch) / 2}]
set y_start [expr {[$spare_core yMin] + ($core_height - ($rows - 1) * $pitch) / 2}]

set spare_points {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$x_start + $column * $pitch}]
        set y [expr {$y_start + $row * $pitch}]
        if {[spare_free $x $y]} {
            lappend spare_points [list $x $y grid]
        }
    }
}
set grid_points [llength $spare_points]

# REACH

# A register further than the reach from every cluster gets a cluster of its
# own at its place. These are the pin channels between facing banks and the
# strips beside the macros.
set reach [expr {round($spare_reach * $spare_micron)}]

# The rows along the north and south edges are the furthest from the bumps,
# and the pin channels there hold the block's worst drop. A cluster keeps off
# them and serves their registers from further in.
set edge_keep [expr {round($spare_edge_keep * $spare_micron)}]
proc spare_distance {x y} {
    set best 1e12
    foreach point $::spare_points {
        lassign $point px py
        set best [expr {min($best, abs($px - $x) + abs($py - $y))}]
    }
    return $best
}
while 1 {
    set worst 0
    set worst_place {}
    foreach register $spare_registers {
        lassign $register x y
        set distance [spare_distance $x $y]
        if {$distance > $worst} {
            set worst $distance
            set worst_place $register
        }
    }
    if {$worst <= $reach} break
    lassign $worst_place x y
    set y [expr {max($y, [$spare_core yMin] + $edge_keep)}]
    set y [expr {min($y, [$spare_core yMax] - $edge_keep)}]
    lappend spare_points [list $x $y reach]
}

# PATCH CLUSTERS

# The clusters nearest the register read data and the result stream get the
# larger mix, with the gates of an address decode and the drive for a long
# wire across the block.
proc spare_nearest {pattern} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [$::block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {$count == 0} {
        error "no instance matches $pattern"
    }
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    set order [lsort -real -index 1 [lmap point $::spare_points {
        lassign $point px py
        list $point [expr {abs($px - $x) + abs($py - $y)}]
    }]]
    return [lmap entry $order {lindex $entry 0}]
}
set patch_points [lrange [spare_nearest $spare_patch_registers] 0 [expr {$spare_patch_clusters - 1}]]

# CLUSTERS

set tie_low_master [spare_master $spare_tie_low]
set scan_enable [[$block findBTerm scan_en] getNet]
set core_clock_net [[$block findBTerm $core_clock] getNet]
set spare_report [open $results/reports/spares.txt w]
puts $spare_report "cluster\tx_um\ty_um\tkind\tcells"

set cluster 0
set spare_cells 0
foreach point $spare_points {
    lassign $point x y kind
    set mix $spare_mix
    if {[lsearch -exact $patch_points $point] >= 0} {
        set mix [concat $spare_mix $spare_patch_mix]
        set kind patch
    }
    set prefix "spare_$cluster"

    # Place the cells side by side from the point, a few rows high, and
    # leave the legaliser only small moves.
    # A cluster at the core's edge stands inside it.
    set x [expr {min($x, [$spare_core xMax] - round(2 * $spare_line_width * $spare_micron))}]
    set y [expr {min($y, [$spare_core yMax] - 8 * $spare_row)}]
    set row_y [expr {[$spare_core yMin] + (($y - [$spare_core yMin]) / $spare_row) * $spare_row}]
    set cell_x [expr {[$spare_core xMin] + (($x - [$spare_core xMin]) / $spare_site) * $spare_site}]
    set line_start $cell_x
    set line_limit [expr {$line_start + round($spare_line_width * $spare_micron)}]

    set tie [odb::dbInst_create $block $tie_low_master "${prefix}_tie"]
    set tie_net [odb::dbNet_create $block "${prefix}_low"]
    [$tie findITerm L] connect $tie_net
    set cells [list $tie]

    set index 0
    foreach {name count} $mix {
        for {set copy 0} {$copy < $count} {incr copy} {
            set master [spare_master $name]
            set inst [odb::dbInst_create $block $master "${prefix}_$index"]
            incr index
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} continue
                if {[$mterm getIoType] ne "INPUT"} continue
                switch [$mterm getName] {
                    CLK { $iterm connect $core_clock_net }
                    SE { $iterm connect $scan_enable }
                    SI {}
                    default { $iterm connect $tie_net }
                }
            }
            lappend cells $inst
        }
    }

    foreach inst $cells {
        set width [[$inst getMaster] getWidth]
        if {$cell_x + $width > $line_limit} {
            set cell_x $line_start
            incr row_y $spare_row
        }
        $inst setLocation $cell_x $row_y
        $inst setPlacementStatus PLACED
        incr cell_x $width
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }

    puts $spare_report [format "%s\t%.2f\t%.2f\t%s\t%d" $prefix \
        [expr {double($x) / $spare_micron}] [expr {double($y) / $spare_micron}] $kind [llength $cells]]
    incr spare_cells [llength $cells]
    incr cluster
}

set worst 0
foreach register $spare_registers {
    lassign $register x y
    set worst [expr {max($worst, [spare_distance $x $y])}]
}
puts $spare_report [format "clusters %d (grid %d, reach %d)" $cluster $grid_points \
    [expr {$cluster - $grid_points}]]
puts $spare_report "spare_cells $spare_cells"
puts $spare_report [format "farthest_register_um %.2f" [expr {double($worst) / $spare_micron}]]
close $spare_report
puts "Spare clusters: $cluster ($grid_points on the grid), $spare_cells cells"
