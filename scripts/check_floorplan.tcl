set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl
source $flow_dir/clock_port.tcl
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
if {[info exists ::env(LAYOUT_CASE)]} {
    source $::env(LAYOUT_CASE)
}

# TARGETS

set target_chains 8
set top_signal_layer M7
set supply_layers {M8 M9}
set west_ports {clk rst_n hclk hresetn s_est_* s_ahb_*}
set east_ports {m_res_*}
set south_ports {test_mode scan_en scan_in* scan_out*}

set failures 0
proc fail {item text} {
    incr ::failures
    puts "FAIL $item: $text"
}

proc um {value} {
    return [expr {double($value) / $::micron}]
}

# SETTINGS

if {[list $die_width $die_height] ne $target_outline} {
    fail settings "the outline is set to $die_width x $die_height um"
}
if {$scan_chains != $target_chains} {
    fail settings "$scan_chains scan chains are set"
}
set tech [[ord::get_db] getTech]
foreach range [list $signal_layers $clock_layers] {
    set top [lindex [split $range -] 1]
    if {[[$tech findLayer $top] getRoutingLevel] > [[$tech findLayer $top_signal_layer] getRoutingLevel]} {
        fail settings "routing reaches $top"
    }
}

# UTILISATION

set die [$block getDieArea]
set core [$block getCoreArea]
set width [um [$core dx]]
set height [um [$core dy]]
if {abs($width - [lindex $target_outline 0]) > 1e-3 || abs($height - [lindex $target_outline 1]) > 1e-3
        || [$die xMin] != [$core xMin] || [$die yMin] != [$core yMin] || [$die dx] != [$core dx] || [$die dy] != [$core dy]} {
    fail outline [format "core is %.3f x %.3f um" $width $height]
}
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set placed_utilisation [expr {100 * $used / ($width * $height)}]
lassign $utilisation_window lowest highest
if {$placed_utilisation < $lowest || $placed_utilisation > $highest} {
    fail utilisation [format "%.2f%% of the core" $placed_utilisation]
}

# MACROS AND KEEP-OUTS

# The pin edge of a bank or table is west in R0 and MX, east in MY and R180.
set banks {}
set tables {}
set keepouts {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $bank_master} {
        lappend banks $inst
    } elseif {$master eq $table_master} {
        lappend tables $inst
    } else {
        continue
    }
    set box [$inst getBBox]
    set pins_west [expr {[$inst getOrient] in {R0 MX}}]
    set west [expr {$pins_west ? $pin_halo : $halo}]
    set east [expr {$pins_west ? $halo : $pin_halo}]
    lappend keepouts $inst [list [expr {[um [$box xMin]] - $west}] [expr {[um [$box yMin]] - $halo}] \
        [expr {[um [$box xMax]] + $east}] [expr {[um [$box yMax]] + $halo}]]
}
set banks [lmap name [lsort -dictionary [lmap inst $banks {$inst getName}]] {$block findInst $name}]
set tables [lmap name [lsort -dictionary [lmap inst $tables {$inst getName}]] {$block findInst $name}]
set bank_rows [expr {[info exists bank_rows] ? $bank_rows : 2}]
if {[llength $banks] != 4 * $bank_rows || [llength $tables] != 2} {
    fail macros "[llength $banks] banks and [llength $tables] tables"
}

set grid [[[ord::get_db] getTech] getManufacturingGrid]
foreach inst [concat $banks $tables] {
    set box [[$inst getBBox] getBox]
    if {![$die contains $box]} {
        fail macros "[$inst getName] reaches outside the die"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail macros "[$inst getName] is off the manufacturing grid"
    }
}

set north [expr {[um [$core yMax]] - $row_height}]
set south [expr {[um [$core yMin]] + $row_height}]
if {$bank_rows == 1} {
    set row_y [[[lindex $banks 0] getBBox] yMin]
    foreach inst $banks orient {MY R0 MY R0} {
        if {[$inst getOrient] ne $orient} {
            fail orientation "[$inst getName] is [$inst getOrient], not $orient"
        }
        if {[[$inst getBBox] yMin] != $row_y} {
            fail macros "[$inst getName] is out of the bank row"
        }
    }
} else {
    foreach inst $banks orient {MY R0 MY R0 R180 MX R180 MX} row {north north north north south south south south} {
        set box [$inst getBBox]
        if {[$inst getOrient] ne $orient} {
            fail orientation "[$inst getName] is [$inst getOrient], not $orient"
        }
        if {($row eq "north" && [um [$box yMax]] < $north) || ($row eq "south" && [um [$box yMin]] > $south)} {
            fail macros "[$inst getName] is not flush with the $row edge"
        }
    }
}
foreach {first second} $banks {
    if {[[$first getBBox] xMax] >= [[$second getBBox] xMin]} {
        fail orientation "[$first getName] and [$second getName] do not face each other"
    }
}
set bank_row_end [tcl::mathfunc::max {*}[lmap inst $banks {[$inst getBBox] xMax}]]
foreach inst $tables {
    if {[$inst getOrient] ni {MY R180}} {
        fail orientation "[$inst getName] is [$inst getOrient], pins not facing east"
    }
    if {[[$inst getBBox] xMin] <= $bank_row_end} {
        fail macros "[$inst getName] is not east of the bank rows"
    }
}

foreach {inst keepout} $keepouts {
    lassign $keepout left bottom right top
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[um [$box xMax]] > $left && [um [$box xMin]] < $right && [um [$box yMax]] > $bottom && [um [$box yMin]] < $top} {
            fail keep-out "row [$row getName] enters the keep-out of [$inst getName]"
        }
    }
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock]} continue
        set box [$cell getBBox]
        if {[um [$box xMax]] > $left && [um [$box xMin]] < $right && [um [$box yMax]] > $bottom && [um [$box yMin]] < $top} {
            fail keep-out "[$cell getName] lies in the keep-out of [$inst getName]"
        }
    }
}

# PIN EDGES

# West ports enter where no bank faces the edge: between the bank rows, or
# below and above a single row. A port wire then crosses no bank below M5.
if {$bank_rows == 1} {
    set row_bottom [tcl::mathfunc::min {*}[lmap inst $banks {um [[$inst getBBox] yMin]}]]
    set row_top [tcl::mathfunc::max {*}[lmap inst $banks {um [[$inst getBBox] yMax]}]]
    set west_openings [list [um [$core yMin]] $row_bottom $row_top [um [$core yMax]]]
} else {
    set strip_bottom [tcl::mathfunc::max {*}[lmap inst [lrange $banks 4 7] {um [[$inst getBBox] yMax]}]]
    set strip_top [tcl::mathfunc::min {*}[lmap inst [lrange $banks 0 3] {um [[$inst getBBox] yMin]}]]
    set west_openings [list $strip_bottom $strip_top]
}
proc port_edge {name} {
    set edge ""
    foreach {side patterns} [list west $::west_ports east $::east_ports south $::south_ports] {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set edge $side
            }
        }
    }
    return $edge
}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] isSpecial]} continue
    set name [$bterm getName]
    set edge [port_edge $name]
    foreach box [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]] {
        set layer [[$box getTechLayer] getName]
        switch $edge {
            west {
                set right_edge [expr {[$box xMin] == [$die xMin]}]
                set open 0
                foreach {low high} $west_openings {
                    if {[um [$box yMin]] > $low && [um [$box yMax]] < $high} {
                        set open 1
                    }
                }
                if {$right_edge && !$open} {
                    fail pins "$name faces a bank"
                }
            }
            east {set right_edge [expr {[$box xMax] == [$die xMax]}]}
            south {set right_edge [expr {[$box yMin] == [$die yMin]}]}
            default {set right_edge 0}
        }
        if {!$right_edge} {
            fail pins "$name is not on its edge ([expr {$edge eq "" ? "none" : $edge}])"
        }
        if {$layer in $supply_layers} {
            fail layers "$name has a pin on $layer"
        }
    }
}

# WEST CORNERS

# A level that sets west_pin_corner_clearance keeps every west pin shape at
# least that far from the north and south edges, out of the block's corners.
if {[info exists west_pin_corner_clearance]} {
    set clearance [expr {round($west_pin_corner_clearance * $micron)}]
    set corner_failures $failures
    set least_south ""
    set least_north ""
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] isSpecial] || [port_edge [$bterm getName]] ne "west"} continue
        foreach box [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]] {
            set south [expr {[$box yMin] - [$die yMin]}]
            set north [expr {[$die yMax] - [$box yMax]}]
            if {$south < $clearance} {
                fail pin-corner [format "%s is %.3f um from the south edge, under %.3f um" [$bterm getName] [um $south] [um $clearance]]
            }
            if {$north < $clearance} {
                fail pin-corner [format "%s is %.3f um from the north edge, under %.3f um" [$bterm getName] [um $north] [um $clearance]]
            }
            if {$least_south eq "" || $south < [lindex $least_south 0]} {
                set least_south [list $south [$bterm getName]]
            }
            if {$least_north eq "" || $north < [lindex $least_north 0]} {
                set least_north [list $north [$bterm getName]]
            }
        }
    }
    if {$least_south eq ""} {
        fail pin-corner "no west pin to measure"
    } elseif {$failures == $corner_failures} {
        puts [format "pin corners: west pins at least %.3f um from the south edge (%s) and %.3f um from the north edge (%s)" \
            [um [lindex $least_south 0]] [lindex $least_south 1] [um [lindex $least_north 0]] [lindex $least_north 1]]
    }
}

# PIN ORDER

# A level that keeps the pin order of another layout must list each edge's
# ports in the same order along the edge as that layout does.
proc edge_orders {pins} {
    set orders {}
    foreach edge {west east south} {
        set keyed [lmap {name place} $pins {
            lassign $place side along
            if {$side ne $edge} continue
            list $name $along
        }]
        dict set orders $edge [lmap pair [lsort -real -index 1 $keyed] {lindex $pair 0}]
    }
    return $orders
}

if {[info exists ::env(PIN_ORDER_LAYOUT)] && $::env(PIN_ORDER_LAYOUT) ne ""} {
    set file [open $::env(PIN_ORDER_LAYOUT)]
    set text [read $file]
    close $file
    set reference {}
    if {[regexp {\nDIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> x0 y0 x1 y1]
            && [regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pin_text]} {
        regsub -all {\n\s*- } $pin_text \x01 pin_text
        foreach entry [lrange [split $pin_text \x01] 1 end] {
            if {![regexp {^(\S+)} $entry -> name] || ![string match "*USE SIGNAL*" $entry]} continue
            if {![regexp {(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $entry -> x y]} {
                fail pin-order "[string map {\\ {}} $name] has no place in $::env(PIN_ORDER_LAYOUT)"
                continue
            }
            set side [expr {$x - $x0 < $micron ? "west" : ($x1 - $x < $micron ? "east" : "south")}]
            lappend reference [string map {\\ {}} $name] [list $side [expr {$side eq "south" ? $x : $y}]]
        }
    }
    set layout {}
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] isSpecial]} continue
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set side [expr {$x - [$die xMin] < $micron ? "west" : ([$die xMax] - $x < $micron ? "east" : "south")}]
        lappend layout [$bterm getName] [list $side [expr {$side eq "south" ? $x : $y}]]
    }
    if {[llength $reference] != [llength $layout]} {
        fail pin-order "$::env(PIN_ORDER_LAYOUT) places [expr {[llength $reference] / 2}] ports, this layout [expr {[llength $layout] / 2}]"
    }
    set expected [edge_orders $reference]
    set found [edge_orders $layout]
    foreach edge {west east south} {
        set want [dict get $expected $edge]
        set have [dict get $found $edge]
        if {$want eq $have} {
            puts "pin order: [llength $have] ports on the $edge edge as in $::env(PIN_ORDER_LAYOUT)"
            continue
        }
        for {set index 0} {$index < max([llength $want], [llength $have])} {incr index} {
            if {[lindex $want $index] ne [lindex $have $index]} break
        }
        fail pin-order "$edge edge: place [expr {$index + 1}] holds [lindex $have $index], not [lindex $want $index]"
    }
}

# PIN PLACE

# A level that copies the pins of another layout must have every signal pin
# on the same layer and rectangle as that layout, and the same ports.
if {[info exists ::env(PIN_PLACE_LAYOUT)] && $::env(PIN_PLACE_LAYOUT) ne ""} {
    set path $::env(PIN_PLACE_LAYOUT)
    set place_failures $failures
    set file [open $path]
    set text [read $file]
    close $file
    set reference {}
    set place_edges [expr {[info exists pin_place_edges] ? $pin_place_edges : ""}]
    if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> units] || $units != $micron} {
        fail pin-place "$path is not in units of 1/$micron um"
    } elseif {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pin_text]} {
        fail pin-place "$path has no pins"
    } else {
        regsub -all {\n\s*- } $pin_text \x01 pin_text
        foreach entry [lrange [split $pin_text \x01] 1 end] {
            if {![regexp {^(\S+)} $entry -> name] || ![string match "*USE SIGNAL*" $entry]} continue
            set name [string map {\\ {}} $name]
            if {$place_edges ne "" && [port_edge $name] ni $place_edges} continue
            set shapes [regexp -all -inline {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry]
            if {[llength $shapes] != 6 || ![regexp {(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} $entry -> x y]} {
                fail pin-place "$name in $path is not one shape placed north"
                continue
            }
            lassign $shapes -> layer left bottom right top
            dict set reference $name [list $layer [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]]
        }
    }

    set layout {}
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] isSpecial]} continue
        set name [$bterm getName]
        if {$place_edges ne "" && [port_edge $name] ni $place_edges} continue
        set boxes [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]
        if {[llength $boxes] != 1} {
            fail pin-place "$name has [llength $boxes] shapes"
            continue
        }
        set box [lindex $boxes 0]
        dict set layout $name [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    proc pin_text {pin} {
        lassign $pin layer left bottom right top
        format "%s (%.3f %.3f) (%.3f %.3f)" $layer [um $left] [um $bottom] [um $right] [um $top]
    }
    dict for {name pin} $reference {
        if {![dict exists $layout $name]} {
            fail pin-place "$name of $path is not a port of this layout"
        } elseif {[dict get $layout $name] ne $pin} {
            fail pin-place "$name is on [pin_text [dict get $layout $name]], not [pin_text $pin] as in $path"
        }
    }
    foreach name [dict keys $layout] {
        if {![dict exists $reference $name]} {
            fail pin-place "$name has no pin in $path"
        }
    }
    if {$failures == $place_failures} {
        puts "pin place: [dict size $layout] ports as in $path"
    }
}

# SUPPLY LAYERS

set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
if {[$block getMaxRoutingLayer] > $top_level} {
    fail layers "the design routes up to level [$block getMaxRoutingLayer]"
}
foreach net [$block getNets] {
    if {[$net isSpecial] && [$net getSigType] in {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox getTechLayer] ne "NULL" && [[$sbox getTechLayer] getName] in $supply_layers} {
                fail layers "signal net [$net getName] has a wire on [[$sbox getTechLayer] getName]"
            }
        }
    }
}

# SCAN CHAINS

# Each chain is followed from its scan_in port through SI and QN to its
# scan_out port, across the buffers and inverter pairs that repair put in.
# Every scan flop must be on exactly one chain, with the registers of one
# clock, and every link must keep the polarity that the chain file gives.
proc reached {net {inverted 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SI"} {
            lappend found [list $inst $inverted]
        } elseif {$pin eq "A" && [regexp {^(BUF|INV)} $master -> kind]} {
            set output [[$inst findITerm Y] getNet]
            set flipped [expr {$kind eq "INV" ? !$inverted : $inverted}]
            foreach bterm [$output getBTerms] {
                lappend found [list $bterm $flipped]
            }
            lappend found {*}[reached $output $flipped]
        }
    }
    return $found
}

set on_chain {}
for {set chain 0} {$chain < $target_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set clocks {}
    set last ""
    set length 0
    while {1} {
        set next [lmap found [reached $net] {
            if {[string match *BTerm* [lindex $found 0]]} continue
            set found
        }]
        if {[llength $next] != 1} break
        lassign [lindex $next 0] flop inverted
        if {$inverted} {
            fail chains "the link into [$flop getName] inverts"
        }
        if {[dict exists $on_chain [$flop getName]]} {
            fail chains "[$flop getName] is on chain $chain and chain [dict get $on_chain [$flop getName]]"
            break
        }
        dict set on_chain [$flop getName] $chain
        dict set clocks [clock_port [[$flop findITerm CLK] getNet]] 1
        set last $flop
        incr length
        set net [[$flop findITerm QN] getNet]
    }
    set ports [lmap found [reached $net] {
        lassign $found object inverted
        if {![string match *BTerm* $object] || $inverted} continue
        $object getName
    }]
    if {[llength $ports] != 1 || [lindex $ports 0] ne "scan_out\[$chain\]"} {
        fail chains "chain $chain reaches ([join $ports]), not scan_out\[$chain\] alone"
    }
    set expected [expr {$chain == $fabric_chain ? $fabric_clock : $core_clock}]
    if {[dict keys $clocks] ne [list $expected]} {
        fail chains "chain $chain holds registers of [dict keys $clocks], not $expected alone"
    }
    if {$last ne "" && [string match $sync_first_stage [$last getName]]} {
        fail chains "chain $chain ends on the synchroniser stage [$last getName]"
    }
    puts "chain $chain: $length flops on [dict keys $clocks]"
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && ![dict exists $on_chain [$inst getName]]} {
        fail chains "[$inst getName] is on no chain"
    }
    if {[string match DFFHQN* $master] && ![string match $scan_skip [$inst getName]]} {
        fail chains "[$inst getName] was not made a scan flop"
    }
}

# VERDICT

puts [format "utilisation %.2f%%, outline %.3f x %.3f um, %d scan flops" $placed_utilisation $width $height [dict size $on_chain]]
if {$failures} {
    puts "Floorplan check failed: $failures findings"
    exit 1
}
puts "Floorplan check passed"
