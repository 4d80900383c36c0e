set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set corners {slow fast}
set design $::env(NETLIST)
source $flow_dir/load.tcl

set db [ord::get_db]
set results $::env(RESULTS)
set micron [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {double($value) / $::micron}]
}

proc snap {value grid} {
    return [expr {round(ceil($value / $grid - 1e-6)) * $grid}]
}

# SCAN FLOPS

# Every DFFHQN flop but those of the reset synchroniser gets the scan flop of
# the same drive and flavour.
set scan_swaps {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $name -> suffix]} continue
    if {[string match $scan_skip [$inst getName]]} continue
    set twin [$db findMaster SDFH$suffix]
    if {$twin eq "NULL"} {
        error "no scan flop for $name"
    }
    lappend scan_swaps $inst $twin
}

# MACROS

set banks [lmap name [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bank_master} continue
    $inst getName
}]] {$block findInst $name}]
set tables [lmap name [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $table_master} continue
    $inst getName
}]] {$block findInst $name}]
set bank_rows [expr {[info exists bank_rows] ? $bank_rows : 2}]
if {[llength $banks] != 4 * $bank_rows || [llength $tables] != 2} {
    error "expected [expr {4 * $bank_rows}] banks and 2 tables, found [llength $banks] and [llength $tables]"
}
set bank_width [um [[$db findMaster $bank_master] getWidth]]
set bank_height [um [[$db findMaster $bank_master] getHeight]]
set table_width [um [[$db findMaster $table_master] getWidth]]
set table_height [um [[$db findMaster $table_master] getHeight]]

# OUTLINE

# The outline counts the cells with their scan flops, the taps and the macros.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
foreach {inst twin} $scan_swaps {
    set master [$inst getMaster]
    set growth [expr {[um [$twin getWidth]] - [um [$master getWidth]]}]
    set cell_area [expr {$cell_area + $growth * [um [$master getHeight]]}]
}

# The outline was fixed at RTL freeze from the frozen netlist (3:2 at 56%), so
# a later netlist changes only the utilisation that it reaches.
initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "0 0 $die_width $die_height" -site $site
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# MACRO PLACEMENT

# Each row holds two pairs of banks whose pins face a shared channel. The
# north row is the south row turned over, so both rows send their words
# to the strip between them. A bank has its pins on the west edge in R0.
set columns [list 0.0 \
    [snap [expr {$bank_width + $pin_channel}] $site_width] \
    [snap [expr {2 * $bank_width + $pin_channel + 2 * $halo}] $site_width] \
    [snap [expr {3 * $bank_width + 2 * $pin_channel + 2 * $halo}] $site_width]]
set north [expr {floor(($die_height - $bank_height) / $macro_pin_pitch) * $macro_pin_pitch}]
set placements {}
if {$bank_rows == 1} {
    # A level with upright banks has one row in the middle of the height, in
    # the columns of the north row, with a strip above it and one below.
    set middle_row [expr {floor(($die_height - $bank_height) / 2 / $macro_pin_pitch) * $macro_pin_pitch}]
    foreach inst $banks x $columns orient {MY R0 MY R0} {
        lappend placements $inst $x $middle_row $orient
    }
} else {
    foreach inst [lrange $banks 0 3] x $columns orient {MY R0 MY R0} {
        lappend placements $inst $x $north $orient
    }
    foreach inst [lrange $banks 4 7] x $columns orient {R180 MX R180 MX} {
        lappend placements $inst $x 0.0 $orient
    }
}

# The tables stand on either side of the middle of the strip at the east
# end of the bank rows, pins facing east to the search.
set bank_row_end [expr {[lindex $columns 3] + $bank_width}]
set table_x [snap [expr {$bank_row_end + 2 * $halo}] $site_width]
set middle [expr {$die_height / 2}]
lappend placements [lindex $tables 0] $table_x [expr {$middle + $halo}] MY
lappend placements [lindex $tables 1] $table_x [expr {$middle - $halo - $table_height}] R180

# place_macro moves each macro by less than a row so that its pins fall
# on the M4 tracks.
foreach {inst x y orient} $placements {
    place_macro -macro_name [$inst getName] -location "$x $y" -orientation $orient
}

# KEEP-OUTS

# Rows are cut back from each macro by the pin halo on its pin edge and by
# the plain halo on the others. A macro's own halo would have to be the
# same on both sides.
set margin [expr {round($halo * $micron)}]
set keepouts {}
foreach {inst x y orient} $placements {
    set box [$inst getBBox]
    set west [expr {round(($orient in {R0 MX} ? $pin_halo : $halo) * $micron)}]
    set east [expr {round(($orient in {R0 MX} ? $halo : $pin_halo) * $micron)}]
    lappend keepouts [list [expr {[$box xMin] - $west}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $east}] [expr {[$box yMax] + $margin}]]
}
foreach keepout $keepouts {
    lassign $keepout left bottom right top
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $bottom || [$box yMin] >= $top || [$box xMax] <= $left || [$box xMin] >= $right} continue
        set name [$row getName]
        set row_site [$row getSite]
        set orient [$row getOrient]
        set step [$row_site getWidth]
        odb::dbRow_destroy $row
        set west_sites [expr {($left - [$box xMin]) / $step}]
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_w $row_site [$box xMin] [$box yMin] $orient HORIZONTAL $west_sites $step
        }
        set east_start [expr {[$box xMin] + (($right - [$box xMin] + $step - 1) / $step) * $step}]
        set east_sites [expr {([$box xMax] - $east_start) / $step}]
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_e $row_site $east_start [$box yMin] $orient HORIZONTAL $east_sites $step
        }
    }
}

# TAPS

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

set taps [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_cell} continue
    set inst
}]
set tap_area [expr {[llength $taps] * [um [[$db findMaster $tap_cell] getWidth]] * $row_height}]

# SCAN SWAP

set scan_enable [[$block findBTerm scan_en] getNet]
foreach {inst twin} $scan_swaps {
    set name [$inst getName]
    set pins {}
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            lappend pins $pin $net
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
}

# Synthesis leaves the test pin of the clock gates it infers on a net of its
# own. Every gate must open in shift, so each test pin goes to scan_en.
set gate_count 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_pin [$inst findITerm SE]
    set old_net [$test_pin getNet]
    if {$old_net eq $scan_enable} continue
    $test_pin disconnect
    $test_pin connect $scan_enable
    incr gate_count
    if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
        odb::dbNet_destroy $old_net
    }
}
puts "Clock gates tied to scan_en: $gate_count"

# RECORD

set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set reached [expr {100 * ($cell_area + $tap_area + $macro_area) / ($die_width * $die_height)}]
set record [open $results/reports/floorplan.txt w]
puts $record [format "outline_um %.3f %.3f" $die_width $die_height]
puts $record [format "cell_area_um2 %.1f" $cell_area]
puts $record [format "tap_area_um2 %.1f" $tap_area]
puts $record [format "macro_area_um2 %.1f" $macro_area]
puts $record [format "utilisation_pct %.2f" $reached]
puts $record [format "row_area_um2 %.1f" $row_area]
puts $record [format "row_density_pct %.2f" [expr {100 * ($cell_area + $tap_area) / $row_area}]]
puts $record "scan_flops [expr {[llength $scan_swaps] / 2}]"
foreach {inst x y orient} $placements {
    set box [$inst getBBox]
    puts $record [format "macro %s %.3f %.3f %s" [$inst getName] [um [$box xMin]] [um [$box yMin]] [$inst getOrient]]
}
close $record
puts [format "Outline %.3f x %.3f um, utilisation %.2f%%, %d scan flops" \
    $die_width $die_height $reached [expr {[llength $scan_swaps] / 2}]]

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
