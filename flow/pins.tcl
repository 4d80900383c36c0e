set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set corners {slow fast}
set design $::env(RESULTS)/2_grid.odb
source $flow_dir/load.tcl
set results $::env(RESULTS)
set micron [$block getDbUnitsPerMicron]

# EDGES

# The bank rows cover the west edge but for the strip between them, so every
# west port enters there and no port wire crosses a bank. The south ports
# stand east of the reverse bank row.
set strip_bottom 0.0
set strip_top [expr {double([[$block getCoreArea] yMax]) / $micron}]
set bank_row_end 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bank_master} continue
    set box [$inst getBBox]
    set bottom [expr {double([$box yMin]) / $micron}]
    set top [expr {double([$box yMax]) / $micron}]
    if {$bottom < 1.0} {
        set strip_bottom [expr {max($strip_bottom, $top + $halo)}]
    } else {
        set strip_top [expr {min($strip_top, $bottom - $halo)}]
    }
    set bank_row_end [expr {max($bank_row_end, double([$box xMax]) / $micron)}]
}
set width [expr {double([[$block getDieArea] xMax]) / $micron}]

set west_ports [get_ports {clk rst_n hclk hresetn s_est_* s_ahb_*}]
set east_ports [get_ports {m_res_*}]
set south_ports [get_ports {test_mode scan_en scan_in[*] scan_out[*]}]
set signal_ports [lmap bterm [$block getBTerms] {
    if {[[$bterm getNet] isSpecial]} continue
    set bterm
}]
if {[llength $west_ports] + [llength $east_ports] + [llength $south_ports] != [llength $signal_ports]} {
    error "some ports have no edge"
}

# REFERENCE PINS

# Each signal pin of a reference DEF, by port name: its place and its one
# shape, as layer and rectangle about the place. Only the north orientation,
# in which place_pins leaves every pin, is read.
proc reference_pins {path} {
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pin_text]} {
        error "no pins in $path"
    }
    set pins {}
    regsub -all {\n\s*- } $pin_text \x01 pin_text
    foreach entry [lrange [split $pin_text \x01] 1 end] {
        if {![regexp {^(\S+)} $entry -> name] || ![string match "*USE SIGNAL*" $entry]} continue
        set name [string map {\\ ""} $name]
        set shapes [regexp -all -inline {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry]
        if {[llength $shapes] != 6} {
            error "$name has [expr {[llength $shapes] / 6}] shapes in $path"
        }
        if {![regexp {(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $entry -> x y orient]} {
            error "$name has no place in $path"
        }
        if {$orient ne "N"} {
            error "$name is placed $orient in $path"
        }
        dict set pins $name [list $x $y {*}[lrange $shapes 1 end]]
    }
    return $pins
}

# ORDER

# A level that keeps the pin order of another layout places each edge's
# ports in the order in which they lie along that layout's edge. The free
# tracks of the edge's pin layers within its span, clear of the supply
# straps, are taken in order of position, and the ports are spread evenly
# over them, so that the west ports share M4 and M6.
proc place_in_order {ports axis low high layers} {
    global block micron reference pin_lengths
    set keyed {}
    foreach port $ports {
        set name [get_full_name $port]
        if {![dict exists $reference $name]} {
            error "$name has no pin in $::env(PIN_ORDER_LAYOUT)"
        }
        lappend keyed [list $name [lindex [dict get $reference $name] $axis]]
    }
    set names [lmap pair [lsort -integer -index 1 $keyed] {lindex $pair 0}]

    set die [$block getDieArea]
    set tech [[ord::get_db] getTech]
    set slots {}
    foreach name $layers {
        set layer [$tech findLayer $name]
        set pin_width($name) [$layer getWidth]
        set pin_length($name) [dict get $pin_lengths $name]
        set clearance [expr {2 * [$layer getSpacing] + [$layer getWidth] / 2}]
        set blocked {}
        foreach net {VDD VSS} {
            foreach swire [[$block findNet $net] getSWires] {
                foreach box [$swire getWires] {
                    if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                    lappend blocked [expr {($axis ? [$box yMin] : [$box xMin]) - $clearance}] \
                        [expr {($axis ? [$box yMax] : [$box xMax]) + $clearance}]
                }
            }
        }
        set grid [$block findTrackGrid $layer]
        foreach track [expr {$axis ? [$grid getGridY] : [$grid getGridX]}] {
            if {$track < round($low * $micron) || $track > round($high * $micron)} continue
            set free 1
            foreach {from to} $blocked {
                if {$track > $from && $track < $to} {
                    set free 0
                    break
                }
            }
            if {$free} {
                lappend slots [list $track $name]
            }
        }
    }
    set slots [lsort -integer -index 0 $slots]
    if {[llength $slots] < [llength $names]} {
        error "[llength $slots] free tracks for [llength $names] pins"
    }

    set step [expr {double([llength $slots]) / [llength $names]}]
    set index 0
    foreach name $names {
        lassign [lindex $slots [expr {int(($index + 0.5) * $step)}]] place layer
        set half [expr {$pin_length($layer) / 2}]
        switch $axis,[expr {[lindex [dict get $reference $name] 0] > [$die xMax] / 2}] {
            1,0 {set location [list $half $place]}
            1,1 {set location [list [expr {[$die xMax] - $half}] $place]}
            default {set location [list $place $half]}
        }
        set size [expr {$axis ? [list $pin_length($layer) $pin_width($layer)] : [list $pin_width($layer) $pin_length($layer)]}]
        place_pin -pin_name $name -layer $layer -location [lmap value $location {expr {double($value) / $micron}}] \
            -pin_size [lmap value $size {expr {double($value) / $micron}}]
        incr index
    }
}

# PLACEMENT

set order_layout [expr {[info exists ::env(PIN_ORDER_LAYOUT)] ? $::env(PIN_ORDER_LAYOUT) : ""}]
set place_layout [expr {[info exists ::env(PIN_PLACE_LAYOUT)] ? $::env(PIN_PLACE_LAYOUT) : ""}]
if {$order_layout ne "" && $place_layout ne "" && ![info exists pin_placement]} {
    error "a level either keeps the pin order of $order_layout or copies the pins of $place_layout"
}

if {[info exists pin_placement]} {
    # A level whose edges follow different rules places its pins in a script
    # of its own, with the procedures above.
    source $pin_placement
} elseif {$order_layout ne ""} {
    set reference [reference_pins $order_layout]
    set tech [[ord::get_db] getTech]

    # Pins take the length that the reference gives them on the same layer,
    # and a layer that the reference leaves unused takes its longest pin. In
    # cpr_top every pin is 84 nm long, the minimum area of M4 and M5 over
    # their width (0.002 um2 over 24 nm) rounded up to the 1 nm grid. M6
    # needs only 68 nm for its own minimum area.
    set pin_lengths {}
    dict for {name place} $reference {
        lassign $place x y layer left bottom right top
        set length [expr {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL" ? $right - $left : $top - $bottom}]
        dict lappend pin_lengths $layer $length
    }
    dict for {layer lengths} $pin_lengths {
        if {[llength [lsort -unique $lengths]] != 1} {
            error "pins on $layer have lengths [lsort -unique -integer $lengths] in $order_layout"
        }
        dict set pin_lengths $layer [lindex $lengths 0]
    }
    set longest [tcl::mathfunc::max {*}[dict values $pin_lengths]]
    foreach name [concat $horizontal_pin_layers M5] {
        if {![dict exists $pin_lengths $name]} {
            dict set pin_lengths $name $longest
        }
    }

    if {![info exists east_pin_span]} {
        error "the level's settings give no east_pin_span"
    }
    set height [expr {double([[$block getDieArea] yMax]) / $micron}]
    lassign $east_pin_span east_bottom east_top
    place_in_order $west_ports 1 $strip_bottom $strip_top $horizontal_pin_layers
    place_in_order $east_ports 1 [expr {$east_bottom * $height}] [expr {$east_top * $height}] [lindex $horizontal_pin_layers 0]
    place_in_order $south_ports 0 [expr {$bank_row_end + $pin_halo}] $width M5
} elseif {$place_layout ne ""} {
    # Every port on the layer, place and size of its pin in the reference,
    # with no port left over on either side.
    set reference [reference_pins $place_layout]
    set names [lmap bterm $signal_ports {$bterm getName}]
    set missing [lmap name $names {
        if {[dict exists $reference $name]} continue
        set name
    }]
    set extra [lmap name [dict keys $reference] {
        if {$name in $names} continue
        set name
    }]
    if {[llength $missing] || [llength $extra]} {
        error "[llength $missing] ports have no pin in $place_layout ([lrange $missing 0 9]),\
            and [llength $extra] of its pins match no port ([lrange $extra 0 9])"
    }

    foreach name $names {
        lassign [dict get $reference $name] x y layer left bottom right top
        set location [list [expr {$x + ($left + $right) / 2.0}] [expr {$y + ($bottom + $top) / 2.0}]]
        place_pin -pin_name $name -layer $layer -location [lmap value $location {expr {$value / $micron}}] \
            -pin_size [list [expr {double($right - $left) / $micron}] [expr {double($top - $bottom) / $micron}]]
    }
} else {
    set_io_pin_constraint -pin_names $west_ports -region left:$strip_bottom-$strip_top
    set_io_pin_constraint -pin_names $east_ports -region right:*
    set_io_pin_constraint -pin_names $south_ports -region bottom:[expr {$bank_row_end + $pin_halo}]-$width
    place_pins -hor_layers $horizontal_pin_layers -ver_layers M5
}

write_db $results/3_pins.odb
write_def $results/3_pins.def
