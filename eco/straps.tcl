set eco_dir [file dirname [info script]]
source $eco_dir/../flow/settings.tcl
source $eco_dir/settings.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]
set results $::env(ECO_RESULTS)

proc dbu {value} {
    return [expr {round($value * $::micron)}]
}

proc um {value} {
    return [expr {double($value) / $::micron}]
}

# HOT SPOTS

set tiles {}
set pins [dict create]
set handle [open $::env(ECO_HOTSPOTS)]
while {[gets $handle line] >= 0} {
    switch [lindex $line 0] {
        tile {
            lassign $line kind net x0 y0 x1 y1 drop
            lappend tiles [list $net [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1] $drop]
        }
        pin {
            lassign $line kind net x y drop inst
            dict lappend pins [list $net [expr {int(floor($x / $hot_tile))}] [expr {int(floor($y / $hot_tile))}]] \
                [list [dbu $x] [dbu $y] $drop]
        }
        default {
            error "unreadable hot-spot line: $line"
        }
    }
}
close $handle
if {[llength $tiles] == 0} {
    error "no hot-spot tiles in $::env(ECO_HOTSPOTS)"
}

# SHAPES NEAR THE HOT SPOTS

# Every shape of the layers that a strap or its vias use is kept by layer
# with its net, from the signal wires, the supply grid and the block pins.
# Only shapes near a treated tile are kept.
set layers {M2 M3 M4 M5 M6 M7 M8 M9 V2 V3 V4 V5 V7 V8}
set margin [dbu [expr {$strap_reach + 6.0}]]
set windows [lmap tile $tiles {
    lassign $tile net x0 y0 x1 y1
    list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
}]

proc near {x0 y0 x1 y1} {
    foreach window $::windows {
        lassign $window wx0 wy0 wx1 wy1
        if {$x1 >= $wx0 && $x0 <= $wx1 && $y1 >= $wy0 && $y0 <= $wy1} {
            return 1
        }
    }
    return 0
}

set shapes [dict create]
proc keep {layer net x0 y0 x1 y1} {
    if {$layer ni $::layers} return
    if {![near $x0 $y0 $x1 $y1]} return
    dict lappend ::shapes $layer [list $net $x0 $y0 $x1 $y1]
}

proc keep_via {via net x y} {
    foreach box [$via getBoxes] {
        keep [[$box getTechLayer] getName] $net [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
    }
}

set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL" || $via eq ""} {
                        set via [$box getBlockVia]
                    }
                    lassign [$box getViaXY] x y
                    keep_via $via $name $x $y
                } else {
                    keep [[$box getTechLayer] getName] $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                }
            }
        }
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} continue
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL" || $via eq ""} {
                set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            keep_via $via $name $x $y
        } else {
            keep [[$shape getTechLayer] getName] $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
    }
}
foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            keep [[$box getTechLayer] getName] [[$port getNet] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
}

# A box is free on a layer when no shape of another net comes within the
# layer's clearance of it.
proc free {layer net x0 y0 x1 y1} {
    set room [dbu [dict get $::clearance $layer]]
    if {![dict exists $::shapes $layer]} {
        return 1
    }
    foreach other [dict get $::shapes $layer] {
        lassign $other owner ox0 oy0 ox1 oy1
        if {$owner eq $net} continue
        if {$ox1 + $room > $x0 && $ox0 - $room < $x1 && $oy1 + $room > $y0 && $oy0 - $room < $y1} {
            return 0
        }
    }
    return 1
}

# The M3 pads of the two lowest vias of a stack differ in shape, so a patch
# covers both, since M3 takes only rectangles.
proc stack_patch {vias} {
    set boxes {}
    foreach via $vias {
        foreach box [$via getBoxes] {
            if {[[$box getTechLayer] getName] eq "M3"} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    return [list $x0 $y0 $x1 $y1]
}

proc via_free {via net x y} {
    foreach box [$via getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer eq "M2"} continue
        if {![free $layer $net [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]} {
            return 0
        }
    }
    return 1
}

# The supply shapes of one net on one layer of the given wire type.
proc supply_boxes {net layer types} {
    set boxes {}
    foreach swire [[$::block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {[[$box getTechLayer] getName] ne $layer} continue
            if {[$box getWireShapeType] ni $types} continue
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

# A via between two supply layers, sized to a crossing, on the cut array of
# the grid's own via between those layers.
set edge_via_count 0
proc edge_via {lower upper width height} {
    set template {}
    foreach via [$::block getVias] {
        if {![$via hasParams]} continue
        set params [$via getViaParams]
        if {[[$params getBottomLayer] getName] eq $lower && [[$params getTopLayer] getName] eq $upper} {
            set template $via
            break
        }
    }
    if {$template eq ""} {
        error "the grid has no via from $lower to $upper"
    }
    set params [$template getViaParams]
    set cut_x [expr {[$params getXCutSize] + [$params getXCutSpacing]}]
    set cut_y [expr {[$params getYCutSize] + [$params getYCutSpacing]}]
    set enclosure_x [expr {max([$params getXBottomEnclosure], [$params getXTopEnclosure])}]
    set enclosure_y [expr {max([$params getYBottomEnclosure], [$params getYTopEnclosure])}]
    set columns [expr {($width - 2 * $enclosure_x - [$params getXCutSize]) / $cut_x + 1}]
    set rows [expr {($height - 2 * $enclosure_y - [$params getYCutSize]) / $cut_y + 1}]
    set name [format "eco_%s_%s_%dx%d" $lower $upper $columns $rows]
    set via [$::block findVia $name]
    if {$via eq "NULL" || $via eq ""} {
        set via [odb::dbVia_create $::block $name]
        $params setNumCutCols $columns
        $params setNumCutRows $rows
        $via setViaParams $params
    }
    return $via
}

# STRAPS

set stack_vias [lmap name $rail_stack {$block findVia $name}]
set top_via [$block findVia $strap_via]
foreach via [concat $stack_vias $top_via] name [concat $rail_stack $strap_via] {
    if {$via eq "NULL" || $via eq ""} {
        error "the grid has no via $name"
    }
}
lassign [stack_patch $stack_vias] patch_x0 patch_y0 patch_x1 patch_y1

proc stack_free {net x y} {
    foreach via $::stack_vias {
        if {![via_free $via $net $x $y]} {
            return 0
        }
    }
    return [free M3 $net [expr {$x + $::patch_x0}] [expr {$y + $::patch_y0}] [expr {$x + $::patch_x1}] [expr {$y + $::patch_y1}]]
}
set half_width [expr {[dbu $strap_width] / 2}]
set strap_grid [dbu $strap_track_pitch]
set strap_offset [dbu $strap_track_offset]
set reach [dbu $strap_reach]
set served [dbu $strap_served]

# A strap from a rail on the die edge ends at the edge.
set die_box [$block getDieArea]

file mkdir $results/reports
set report [open $results/reports/straps.txt w]
set added_straps 0
set added_stacks 0
set added_top_vias 0
foreach tile $tiles {
    lassign $tile net x0 y0 x1 y1 drop
    set swire [lindex [[$block findNet $net] getSWires] 0]
    set rails [supply_boxes $net M2 FOLLOWPIN]
    set straps [lmap box [supply_boxes $net $strap_layer STRIPE] {
        lassign $box bx0 by0 bx1 by1
        if {$by1 < $y0 || $by0 > $y1} continue
        expr {($bx0 + $bx1) / 2}
    }]
    set upper [supply_boxes $net M6 STRIPE]
    set key [list $net [expr {int(floor([um $x0] / $hot_tile))}] [expr {int(floor([um $y0] / $hot_tile))}]]
    set tile_straps 0

    # The worst pins come first. A pin already close to a strap of its net
    # needs none, and each new strap stands as near its pin as the wires let it.
    foreach point [dict get $pins $key] {
        if {$tile_straps >= $straps_per_tile} break
        lassign $point px py pdrop
        set fed 0
        foreach sx $straps {
            if {abs($sx - $px) <= $served} {
                set fed 1
            }
        }
        if {$fed} continue

        # The rail of the net nearest the pin gives the row that the strap
        # starts from.
        set rail {}
        foreach box $rails {
            lassign $box bx0 by0 bx1 by1
            set by [expr {($by0 + $by1) / 2}]
            if {$px < $bx0 || $px > $bx1 || abs($by - $py) > [dbu 0.30]} continue
            if {$rail eq "" || abs($by - $py) < abs([lindex $rail 1] - $py)} {
                set rail [list $box $by]
            }
        }
        if {$rail eq ""} {
            puts $report [format "pin %s %.3f %.3f: no rail of its net under it" $net [um $px] [um $py]]
            continue
        }
        lassign [lindex $rail 0] rx0 ry0 rx1 ry1
        set rail_y [lindex $rail 1]

        # Candidates on the strap tracks, nearest the pin first, inside the row.
        set candidates {}
        set first [expr {(($px - $reach - $strap_offset) / $strap_grid) * $strap_grid + $strap_offset}]
        for {set x $first} {$x <= $px + $reach} {incr x $strap_grid} {
            if {$x - $half_width < $rx0 || $x + $half_width > $rx1} continue
            lappend candidates [list $x [expr {abs($x - $px)}]]
        }
        set placed 0
        foreach candidate [lsort -integer -index 1 $candidates] {
            set x [lindex $candidate 0]
            set crowded 0
            foreach sx $straps {
                if {abs($sx - $x) < $served} {
                    set crowded 1
                }
            }
            if {$crowded} continue

            # The strap runs from the pin's rail to the nearest M6 strap of its
            # net above or below, and must be free along its whole length.
            set best {}
            foreach box $upper {
                lassign $box ux0 uy0 ux1 uy1
                if {$x < $ux0 || $x > $ux1} continue
                set uy [expr {($uy0 + $uy1) / 2}]
                set distance [expr {abs($uy - $rail_y)}]
                if {$distance > [dbu 6.0]} continue
                set sy0 [expr {max([$die_box yMin], min($uy, $rail_y) - [dbu 0.16])}]
                set sy1 [expr {min([$die_box yMax], max($uy, $rail_y) + [dbu 0.16])}]
                if {![free $strap_layer $net [expr {$x - $half_width}] $sy0 [expr {$x + $half_width}] $sy1]} continue
                if {![via_free $top_via $net $x $uy]} continue
                if {![stack_free $net $x $rail_y]} continue
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $uy $sy0 $sy1]
                }
            }
            if {$best eq ""} continue
            lassign $best distance uy sy0 sy1

            # STRAP AND VIAS

            odb::dbSBox_create $swire [$tech findLayer $strap_layer] [expr {$x - $half_width}] $sy0 \
                [expr {$x + $half_width}] $sy1 STRIPE
            keep $strap_layer $net [expr {$x - $half_width}] $sy0 [expr {$x + $half_width}] $sy1
            odb::dbSBox_create $swire $top_via $x $uy STRIPE
            keep_via $top_via $net $x $uy
            incr added_top_vias

            # Every rail of the net that the strap crosses gets a stack where
            # its pads are free.
            set stacks 0
            foreach box $rails {
                lassign $box bx0 by0 bx1 by1
                set by [expr {($by0 + $by1) / 2}]
                if {$by < $sy0 || $by > $sy1 || $x - $half_width < $bx0 || $x + $half_width > $bx1} continue
                if {![stack_free $net $x $by]} continue
                foreach via $stack_vias {
                    odb::dbSBox_create $swire $via $x $by STRIPE
                    keep_via $via $net $x $by
                }
                odb::dbSBox_create $swire [$tech findLayer M3] [expr {$x + $patch_x0}] [expr {$by + $patch_y0}] \
                    [expr {$x + $patch_x1}] [expr {$by + $patch_y1}] STRIPE
                incr stacks
            }
            incr added_straps
            incr added_stacks $stacks
            incr tile_straps
            lappend straps $x
            puts $report [format "strap %s x %.3f y %.3f-%.3f: %d rail stacks, fed from M6 at y %.3f, for the pin at %.3f %.3f (%.2f mV)" \
                $net [um $x] [um $sy0] [um $sy1] $stacks [um $uy] [um $px] [um $py] $pdrop]
            set placed 1
            break
        }
        if {!$placed} {
            puts $report [format "pin %s %.3f %.3f (%.2f mV): no free track within %.1f um" $net [um $px] [um $py] $pdrop $strap_reach]
        }
    }
    puts $report [format "tile %s %.0f-%.0f %.0f-%.0f um (%.2f mV): %d new straps" $net [um $x0] [um $x1] [um $y0] [um $y1] $drop $tile_straps]
}
# EDGE STRAPS

# The grid leaves a band between two die edges and their first M8 or M9
# strap. Where hot tiles lie along such an edge, the band gets a strap of
# the tiles' net, joined to the crossing straps of that net below and above.
# Two nets along one edge share the band, split halfway between their tiles.
set die [$block getDieArea]
set edge_room [dbu $edge_clearance]
set edge_straps 0
set edge_vias 0
foreach {edge layer} {south M8 north M8 west M9 east M9} {
    set along [expr {$edge in {south north} ? "x" : "y"}]
    set nearest {}
    foreach net {VDD VSS} {
        foreach box [supply_boxes $net $layer STRIPE] {
            lassign $box bx0 by0 bx1 by1
            switch $edge {
                south { set gap [expr {$by0 - [$die yMin]}] }
                north { set gap [expr {[$die yMax] - $by1}] }
                west { set gap [expr {$bx0 - [$die xMin]}] }
                east { set gap [expr {[$die xMax] - $bx1}] }
            }
            if {$nearest eq "" || $gap < $nearest} {
                set nearest $gap
            }
        }
    }
    set band [expr {$nearest - $edge_room - [dbu $edge_margin]}]
    if {$band < [dbu $edge_min_width]} {
        puts $report [format "edge %s: %.3f um between the edge and the first %s strap, no room" $edge [um $nearest] $layer]
        continue
    }

    # Hot tiles within one tile of the edge, in order along it.
    set along_edge {}
    foreach tile $tiles {
        lassign $tile net x0 y0 x1 y1 drop
        switch $edge {
            south { set touches [expr {$y0 <= [$die yMin] + [dbu $hot_tile]}] }
            north { set touches [expr {$y1 >= [$die yMax] - [dbu $hot_tile]}] }
            west { set touches [expr {$x0 <= [$die xMin] + [dbu $hot_tile]}] }
            east { set touches [expr {$x1 >= [$die xMax] - [dbu $hot_tile]}] }
        }
        if {!$touches} continue
        lappend along_edge [list $net [expr {$along eq "x" ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]]
    }
    if {[llength $along_edge] == 0} continue
    set along_edge [lsort -integer -index 1 $along_edge]
    set start [expr {$along eq "x" ? [$die xMin] : [$die yMin]}]
    set stop [expr {$along eq "x" ? [$die xMax] : [$die yMax]}]
    set segments {}
    set previous {}
    foreach entry $along_edge {
        lassign $entry net position
        if {$previous eq ""} {
            set segments [list [list $net $start]]
        } elseif {[lindex $previous 0] ne $net} {
            set split [expr {([lindex $previous 1] + $position) / 2}]
            lset segments end end+1 [expr {$split - $edge_room / 2}]
            lappend segments [list $net [expr {$split + $edge_room / 2}]]
        }
        set previous $entry
    }
    lset segments end end+1 $stop

    # The band's extent across the edge.
    switch $edge {
        south { set low [expr {[$die yMin] + [dbu $edge_margin]}]; set high [expr {$low + $band}] }
        north { set high [expr {[$die yMax] - [dbu $edge_margin]}]; set low [expr {$high - $band}] }
        west { set low [expr {[$die xMin] + [dbu $edge_margin]}]; set high [expr {$low + $band}] }
        east { set high [expr {[$die xMax] - [dbu $edge_margin]}]; set low [expr {$high - $band}] }
    }
    set level [[$tech findLayer $layer] getRoutingLevel]
    set below [[$tech findRoutingLayer [expr {$level - 1}]] getName]
    set above [[$tech findRoutingLayer [expr {$level + 1}]] getName]
    foreach segment $segments {
        lassign $segment net from to
        set swire [lindex [[$block findNet $net] getSWires] 0]
        if {$along eq "x"} {
            set box [list $from $low $to $high]
        } else {
            set box [list $low $from $high $to]
        }
        if {![free $layer $net {*}$box]} {
            puts $report [format "edge %s: the %s band for %s is not free" $edge $layer $net]
            continue
        }
        odb::dbSBox_create $swire [$tech findLayer $layer] {*}$box STRIPE
        incr edge_straps

        # Vias to every crossing strap of the net on the layers below and
        # above, each sized to the crossing.
        set vias 0
        foreach other [list $below $above] {
            foreach cross [supply_boxes $net $other STRIPE] {
                lassign $cross cx0 cy0 cx1 cy1
                lassign $box sx0 sy0 sx1 sy1
                set ix0 [expr {max($cx0, $sx0)}]
                set iy0 [expr {max($cy0, $sy0)}]
                set ix1 [expr {min($cx1, $sx1)}]
                set iy1 [expr {min($cy1, $sy1)}]
                if {$ix1 - $ix0 < [dbu 0.3] || $iy1 - $iy0 < [dbu 0.3]} continue
                set pair [expr {$other eq $below ? [list $other $layer] : [list $layer $other]}]
                set via [edge_via {*}$pair [expr {$ix1 - $ix0}] [expr {$iy1 - $iy0}]]
                odb::dbSBox_create $swire $via [expr {($ix0 + $ix1) / 2}] [expr {($iy0 + $iy1) / 2}] STRIPE
                incr vias
            }
        }
        incr edge_vias $vias
        puts $report [format "edge %s: %s strap for %s from %.3f to %.3f um, %.3f um wide, %d vias" \
            $edge $layer $net [um $from] [um $to] [um $band] $vias]
    }
}

puts $report "straps $added_straps"
puts $report "rail_stacks $added_stacks"
puts $report "m5_m6_vias $added_top_vias"
puts $report "edge_straps $edge_straps"
puts $report "edge_vias $edge_vias"
close $report
puts "Straps added: $added_straps, rail via stacks $added_stacks, M5 to M6 vias $added_top_vias, edge straps $edge_straps with $edge_vias vias"

write_db $results/1_straps.odb
