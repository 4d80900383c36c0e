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

proc um {value} {
    return [expr {double($value) / $::micron}]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            return [$pin getNet]
        }
    }
    return NULL
}

proc input_net {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
            return [$pin getNet]
        }
    }
    return NULL
}

# CLOCK BUFFERS

# The tree's buffers are those of the tree's masters that drive a clock net.
set tree_buffers {}
set is_tree_buffer [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $clock_buffers} continue
    set net [output_net $inst]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        lappend tree_buffers $inst
        dict set is_tree_buffer [$inst getName] 1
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

# The net's M5 straps that cross a row at the given height, each as its
# column and the span of its ends.
proc strap_columns {net y0 y1} {
    set columns {}
    set y [expr {($y0 + $y1) / 2}]
    foreach swire [[$::block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $::strap_layer} continue
            if {$y1 < [$box yMin] || $y0 > [$box yMax]} continue
            set column [expr {([$box xMin] + [$box xMax]) / 2}]
            foreach row $::rows {
                lassign $row row_x0 row_y0 row_x1 row_y1
                if {$column > $row_x0 && $column < $row_x1 && $y >= $row_y0 && $y < $row_y1} {
                    lappend columns [list $column [$box yMin] [$box yMax]]
                    break
                }
            }
        }
    }
    return $columns
}

# FREE SITES

# Each moved buffer is put on a free site found here rather than by the
# placer, which knows nothing of the bins and put some buffers back where they
# stood. Rows are kept by their lower edge, with the cells that cover them.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set segments [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set row_bottoms [lsort -integer [dict keys $segments]]
set taken [dict create]
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[$box dy] <= $row_height && [dict exists $segments [$box yMin]]} {
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
        continue
    }
    foreach bottom $row_bottoms {
        if {$bottom + $row_height > [$box yMin] && $bottom < [$box yMax]} {
            dict lappend taken $bottom [list [$box xMin] [$box xMax]]
        }
    }
}

proc take {inst} {
    set box [$inst getBBox]
    dict lappend ::taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc give_back {inst} {
    set box [$inst getBBox]
    set spans [dict get $::taken [$box yMin]]
    set index [lsearch -exact $spans [list [$box xMin] [$box xMax]]]
    dict set ::taken [$box yMin] [lreplace $spans $index $index]
}

# RAIL VIA STACKS

# A cell draws its current along the M1 and M2 rails of its row to the
# nearest via stack up to M5. Some rail segments have none for tens of
# microns, such as those west of the lane array, and a clock buffer there
# raised the drop of its rail by half. The stacks are kept by the height of
# their rail.
set rail_layer [[[$block findVia [lindex $rail_stack 0]] getBottomLayer] getName]
set rail_stacks [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [$box getTechVia]
            if {$via eq "NULL" || $via eq ""} {
                set via [$box getBlockVia]
            }
            if {[[$via getBottomLayer] getName] ne $rail_layer} continue
            lassign [$box getViaXY] x y
            dict lappend rail_stacks $y $x
        }
    }
}

# Distance along the rails of the row from x to the farther of the two
# nearest stacks.
proc rail_distance {bottom x} {
    set distance 0
    foreach rail [list $bottom [expr {$bottom + $::row_height}]] {
        set nearest Inf
        if {[dict exists $::rail_stacks $rail]} {
            foreach stack [dict get $::rail_stacks $rail] {
                set nearest [expr {min($nearest, abs($stack - $x))}]
            }
        }
        set distance [expr {max($distance, $nearest)}]
    }
    return $distance
}

# The free place nearest to (x, y) for a cell of the given width whose centre
# lies in the window, with steps across rows weighted by across. Gaps of one
# site are not left on either side. With a reach, only places within that
# distance of the stacks of both rails are taken, and with outside, none in a
# bin of the lane array.
proc free_site {x0 y0 x1 y1 width x y {across 1.0} {reach 0} {outside 0}} {
    set best {}
    foreach bottom $::row_bottoms {
        set middle [expr {$bottom + $::row_height / 2}]
        if {$middle < $y0 || $middle >= $y1} continue
        set stack_lefts {}
        if {$reach > 0} {
            foreach rail [list $bottom [expr {$bottom + $::row_height}]] {
                if {![dict exists $::rail_stacks $rail]} continue
                foreach stack [dict get $::rail_stacks $rail] {
                    if {$stack > $x0 - $reach && $stack < $x1 + $reach} {
                        lappend stack_lefts [expr {$stack - $width / 2}]
                    }
                }
            }
        }
        set spans {}
        if {[dict exists $::taken $bottom]} {
            foreach span [dict get $::taken $bottom] {
                if {[lindex $span 1] > $x0 - $width && [lindex $span 0] < $x1 + $width} {
                    lappend spans $span
                }
            }
        }
        set spans [lsort -integer -index 0 $spans]
        foreach segment [dict get $::segments $bottom] {
            lassign $segment start end orient site
            set low [expr {max($start, $x0 - $width / 2)}]
            set high [expr {min($end - $width, $x1 - 1 - $width / 2)}]
            if {$low > $high} continue
            set gap_start $start
            foreach span [concat $spans [list [list $end $end]]] {
                lassign $span span_start span_end
                if {$span_end <= $start} continue
                set gap_end [expr {min($span_start, $end)}]
                foreach left [list $gap_start [expr {$gap_start + 2 * $site}] [expr {$gap_end - $width}] \
                        [expr {$gap_end - $width - 2 * $site}] [expr {$x - $width / 2}] $low $high {*}$stack_lefts] {
                    set left [expr {$start + $site * round(double($left - $start) / $site)}]
                    if {$left < $low} {
                        set left [expr {$start + $site * int(ceil(double($low - $start) / $site))}]
                    }
                    if {$left > $high} {
                        set left [expr {$start + $site * int(floor(double($high - $start) / $site))}]
                    }
                    set before [expr {$left - $gap_start}]
                    set after [expr {$gap_end - $left - $width}]
                    if {$left < $low || $left > $high || $before < 0 || $after < 0} continue
                    if {($before > 0 && $before < 2 * $site) || ($after > 0 && $after < 2 * $site)} continue
                    if {$reach > 0 && [rail_distance $bottom [expr {$left + $width / 2}]] > $reach} continue
                    if {$outside && [in_array [expr {$left + $width / 2}] $middle]} continue
                    set distance [expr {abs($left + $width / 2 - $x) + $across * abs($middle - $y)}]
                    if {$best eq "" || $distance < [lindex $best 3]} {
                        set best [list $left $bottom $orient $distance]
                    }
                }
                if {$span_start >= $end} break
                set gap_start [expr {max($gap_start, $span_end)}]
            }
        }
    }
    return $best
}

# CLOCK ARRIVALS

# Arrivals are read on wires estimated from the placement, with clock wires
# on the layer that carries most of the tree. Late arrivals are those of the
# slow corner.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)

# The sinks of a buffer are the clock pins that it reaches through the tree.
proc clock_sinks {inst} {
    set sinks {}
    foreach pin [[output_net $inst] getITerms] {
        if {[$pin isOutputSignal]} continue
        if {[dict exists $::is_tree_buffer [[$pin getInst] getName]]} {
            lappend sinks {*}[clock_sinks [$pin getInst]]
        } else {
            lappend sinks [sta::db_to_sta_pin $pin]
        }
    }
    return $sinks
}

proc arrivals {sinks} {
    return [lmap pin $sinks {get_property $pin arrival_max_rise}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc place {inst x y orient master} {
    if {[$inst getMaster] ne $master} {
        $inst swapMaster $master
    }
    $inst setLocationOrient $orient
    $inst setLocation $x $y
}

# How far the sinks' late arrivals move with the buffer put there, in ps:
# the most at one sink, and the mean.
proc try_place {inst x y orient master} {
    place $inst $x $y $orient $master
    utl::redirectStringBegin
    estimate_parasitics -placement
    utl::redirectStringEnd
    set changes [lmap after [arrivals [dict get $::sinks $inst]] before [dict get $::arrival_before $inst] {
        expr {$after - $before}
    }]
    return [list [tcl::mathfunc::max {*}[lmap change $changes {expr {abs($change)}}]] [mean $changes]]
}

set setup [sta::find_scene slow]
set hold [sta::find_scene fast]
set setup_estimate_before [expr {1e12 * [sta::worst_slack_scene $setup max]}]

# TARGETS

# A buffer in the lane array leaves it by the lane moves, even where its tile
# is hot. The hot-tile moves take the others only, and never into the array.
set hot_moves {}
set lane_buffers {}
set inside_before 0
foreach inst $tree_buffers {
    lassign [centre $inst] x y
    if {[in_array $x $y]} {
        incr inside_before
        lappend lane_buffers $inst
        continue
    }
    set target {}
    foreach tile $hot_tiles {
        lassign $tile net x0 y0 x1 y1
        if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} continue
        set best {}
        set box [$inst getBBox]
        foreach strap [strap_columns $net [$box yMin] [$box yMax]] {
            lassign $strap column bottom top
            set distance [expr {abs($column - $x)}]
            if {$distance > $hot_move_limit * $micron} continue
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $column [expr {max($y0, $bottom - $row_height / 2)}] \
                    [expr {min($y1, $top + $row_height / 2)}]]
            }
        }
        if {$best ne "" && [lindex $best 0] > 0.5 * $micron} {
            lassign $best distance column bottom top
            set target [list $column $y $x0 $bottom $x1 $top "hot $net"]
        }
    }
    if {$target ne ""} {
        lappend hot_moves $inst $target
    }
}

set start [dict create]
set sinks [dict create]
set arrival_before [dict create]
foreach inst $tree_buffers {
    set box [$inst getBBox]
    dict set start $inst [list [$box xMin] [$box yMin] [$inst getOrient] [$inst getMaster] [centre $inst]]
}
foreach inst [concat [dict keys $hot_moves] $lane_buffers] {
    dict set sinks $inst [clock_sinks $inst]
    dict set arrival_before $inst [arrivals [dict get $sinks $inst]]
}

# HOT TILE PLACES

# All buffers of the hot tiles are lifted at once, and each in turn takes the
# free site nearest its strap, so that one can take a site that another has
# left. Those nearest their strap go first, since the fewest sites bring them
# nearer, and a buffer whose best site is its own stays. Steps across rows
# count less, because only the distance along the rail lengthens the path of
# the current.
set plan [dict create]
set stays [dict create]
set waiting {}
foreach {inst target} $hot_moves {
    lassign $target tx ty
    lassign [centre $inst] x y
    lappend waiting [list [expr {abs($x - $tx) + $hot_across_weight * abs($y - $ty)}] $inst]
    give_back $inst
}
foreach entry [lsort -real -index 0 $waiting] {
    set inst [lindex $entry 1]
    lassign [dict get $hot_moves $inst] tx ty x0 y0 x1 y1 reason
    set master [$inst getMaster]
    set site [free_site $x0 $y0 $x1 $y1 [$master getWidth] $tx $ty $hot_across_weight 0 1]

    # Its own place is left out of the search where it lies between cells one
    # site away, so a buffer with no other free site goes back to it.
    if {$site eq ""} {
        lassign [dict get $start $inst] sx sy sorient
        set right [expr {$sx + [$master getWidth]}]
        foreach span [dict get $::taken $sy] {
            if {[lindex $span 0] < $right && [lindex $span 1] > $sx} {
                error "no free site for [$inst getName] in its hot tile"
            }
        }
        set site [list $sx $sy $sorient]
    }
    lassign $site x y orient
    place $inst $x $y $orient $master
    take $inst
    lassign [dict get $start $inst] sx sy
    if {$x != $sx || $y != $sy} {
        dict set plan $inst [list $x $y $orient $master $reason]
    } else {
        dict set stays $inst "no free site in its tile nearer the strap"
    }
}

# LANE ARRAY PLACES

# Each buffer is timed alone at the places of least detour of the wire from
# its driver to the mean place of its loads, and at larger sizes where its
# sinks still come later by more than lane_upsize_delay on the mean. A place
# is judged by the sink whose arrival moves most, so that a branch to a macro
# is not hidden in the mean of a buffer's registers. The places are then
# handed out one a bin, first to the buffer whose best place is worst. A tree
# level is settled before the next is timed, so that a leaf can make up for a
# move above it.
set larger [dict create]
foreach name $clock_buffers {
    set master [[ord::get_db] findMaster $name]
    dict set larger $master [lmap other [lrange $clock_buffers [lsearch $clock_buffers $name] end] {
        [ord::get_db] findMaster $other
    }]
}

proc driver_of {inst} {
    foreach pin [[input_net $inst] getITerms] {
        if {[$pin isOutputSignal]} {
            return [$pin getInst]
        }
    }
    return ""
}

proc bin_site {key master x y} {
    lassign $key column row
    return [free_site [expr {$column * $::bin}] [expr {$row * $::bin}] [expr {($column + 1) * $::bin}] \
        [expr {($row + 1) * $::bin}] [$master getWidth] $x $y 1.0 $::rail_reach]
}

set levels [dict create]
foreach inst $lane_buffers {
    set depth 0
    set upper $inst
    while {[set upper [driver_of $upper]] ne "" && [dict exists $is_tree_buffer [$upper getName]]} {
        incr depth
    }
    dict lappend levels $depth $inst
}

set lane_limit [expr {$lane_move_limit * $micron}]
set rail_reach [expr {round($lane_rail_reach * $micron)}]
set plan_bin [dict create]
foreach depth [lsort -integer [dict keys $levels]] {
    set options [dict create]
    foreach inst [dict get $levels $depth] {
        lassign [dict get $start $inst] sx sy orient master origin
        lassign $origin ox oy
        set driver [driver_of $inst]
        lassign [expr {$driver eq "" ? $origin : [centre $driver]}] dx dy
        set loads [lmap pin [[output_net $inst] getITerms] {
            if {[$pin isOutputSignal]} continue
            centre [$pin getInst]
        }]
        set lx [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 0}]] / [llength $loads]}]
        set ly [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / [llength $loads]}]
        set wire_start [expr {abs($ox - $dx) + abs($oy - $dy) + abs($ox - $lx) + abs($oy - $ly)}]

        give_back $inst
        set places {}
        dict for {key capacity} $open_bins {
            if {$capacity < 1} continue
            lassign $key column row
            if {hypot(($column + 0.5) * $bin - $ox, ($row + 0.5) * $bin - $oy) > $lane_limit + $bin} continue
            set site [bin_site $key $master $ox $oy]
            if {$site eq ""} continue
            lassign $site x y
            set cx [expr {$x + [$master getWidth] / 2}]
            set cy [expr {$y + $row_height / 2}]
            if {hypot($cx - $ox, $cy - $oy) > $lane_limit} continue
            set detour [expr {abs($cx - $dx) + abs($cy - $dy) + abs($cx - $lx) + abs($cy - $ly) - $wire_start}]
            lappend places [list $detour $key {*}$site]
        }
        set places [lrange [lsort -real -index 0 $places] 0 [expr {$lane_candidates - 1}]]

        set tried {}
        foreach candidate $places {
            lassign $candidate detour key x y site_orient
            lappend tried [list {*}[try_place $inst $x $y $site_orient $master] $key $master]
        }
        set tried [lsort -real -index 0 $tried]
        if {[llength $tried] > 0 && [lindex $tried 0 1] > $lane_upsize_delay} {
            foreach candidate $places {
                set key [lindex $candidate 1]
                foreach other [lrange [dict get $larger $master] 1 end] {
                    set site [bin_site $key $other $ox $oy]
                    if {$site eq ""} continue
                    lassign $site x y site_orient
                    lappend tried [list {*}[try_place $inst $x $y $site_orient $other] $key $other]
                }
            }
            set tried [lsort -real -index 0 $tried]
        }
        place $inst $sx $sy $orient $master
        take $inst
        dict set options $inst $tried
    }
    set level_options $options

    while {[dict size $options] > 0} {
        set worst {}
        dict for {inst tried} $options {
            set best {}
            foreach option $tried {
                if {[dict get $open_bins [lindex $option 2]] > 0} {
                    set best $option
                    break
                }
            }
            if {$best eq ""} {
                set worst [list $inst {}]
                break
            }
            if {$worst eq "" || [lindex $best 0] > [lindex $worst 1 0]} {
                set worst [list $inst $best]
            }
        }
        lassign $worst inst best
        set tried [dict get $options $inst]
        dict unset options $inst
        if {$best eq "" && [llength $tried] == 0} {
            dict set stays $inst "no open bin within $lane_move_limit um"
            continue
        }
        if {$best eq ""} {
            dict set stays $inst "its open bins within $lane_move_limit um went to other buffers"
            continue
        }
        lassign $best size change key chosen
        lassign [dict get $start $inst] sx sy orient master origin
        lassign $origin ox oy
        give_back $inst

        # The sites timed for this buffer may have gone to the buffers placed
        # before it, and then it keeps its own place.
        set site [bin_site $key $chosen $ox $oy]
        if {$site eq ""} {
            place $inst $sx $sy $orient $master
            take $inst
            dict set stays $inst "its bin had no free site left"
            continue
        }
        lassign $site x y site_orient
        place $inst $x $y $site_orient $chosen
        take $inst
        dict incr open_bins $key -1
        set reason "lane array"
        if {$chosen ne $master} {
            append reason ", upsized from [$master getName]"
        }
        dict set plan $inst [list $x $y $site_orient $chosen $reason]
        dict set plan_bin $inst $key
        puts [format "%s: %d places timed, alone %.1f ps at the worst sink and %+.1f ps on the mean, at %.3f %.3f%s" \
            [$inst getName] [llength $tried] $size $change [um $x] [um $y] \
            [expr {$chosen ne $master ? " as [$chosen getName]" : ""}]]
    }

    # Moving a whole level lengthens the wires that siblings share, so each
    # buffer is timed again with the level in place and may still trade its
    # place for a free bin nearer its start.
    foreach inst [dict get $levels $depth] {
        if {![dict exists $plan_bin $inst]} continue
        lassign [dict get $start $inst] sx sy orient master origin
        lassign $origin ox oy
        lassign [dict get $plan $inst] x y site_orient chosen
        set size [lindex [try_place $inst $x $y $site_orient $chosen] 0]
        set best [list $size [dict get $plan_bin $inst] $chosen $x $y $site_orient]
        give_back $inst
        foreach option [dict get $level_options $inst] {
            lassign $option - - key other
            if {[dict get $open_bins $key] < 1} continue
            set site [bin_site $key $other $ox $oy]
            if {$site eq ""} continue
            lassign $site x y site_orient
            set size [lindex [try_place $inst $x $y $site_orient $other] 0]
            if {$size < [lindex $best 0]} {
                set best [list $size $key $other $x $y $site_orient]
            }
        }
        lassign $best size key chosen x y site_orient
        place $inst $x $y $site_orient $chosen
        take $inst
        if {$key ne [dict get $plan_bin $inst]} {
            dict incr open_bins [dict get $plan_bin $inst]
            dict incr open_bins $key -1
            dict set plan_bin $inst $key
            set reason "lane array"
            if {$chosen ne $master} {
                append reason ", upsized from [$master getName]"
            }
            dict set plan $inst [list $x $y $site_orient $chosen $reason]
            puts [format "%s: %.1f ps at the worst sink with the level in place, at %.3f %.3f%s" [$inst getName] \
                $size [um $x] [um $y] [expr {$chosen ne $master ? " as [$chosen getName]" : ""}]]
        }
    }
}

# Arrivals with every move in place.
estimate_parasitics -placement
set arrival_after [dict create]
dict for {inst target} $plan {
    dict set arrival_after $inst [arrivals [dict get $sinks $inst]]
}
set setup_estimate_after [expr {1e12 * [sta::worst_slack_scene $setup max]}]
puts [format "Setup at the slow corner on placement estimates: %.1f ps before the moves, %.1f ps after" \
    $setup_estimate_before $setup_estimate_after]

# MOVE AND LEGALISE

# The planned places are taken back and set again inside the incremental
# route, so that it sees only the final moves. The placer then only checks
# them: every other cell is held in place.
dict for {inst target} $plan {
    lassign [dict get $start $inst] x y orient master
    place $inst $x $y $orient $master
}
global_route -start_incremental
dict for {inst target} $plan {
    lassign $target x y orient master
    place $inst $x $y $orient $master
}
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $plan $inst] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus FIRM
    lappend held $inst
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
dict for {inst target} $plan {
    lassign $target x y
    set box [$inst getBBox]
    if {[$box xMin] != $x || [$box yMin] != $y} {
        puts [format "Placer moved %s from %.3f %.3f to %.3f %.3f" [$inst getName] [um $x] [um $y] \
            [um [$box xMin]] [um [$box yMin]]]
    }
}

# The wires of every net on a moved buffer are taken up and routed again.
set touched {}
dict for {inst target} $plan {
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

# DETAILED ROUTE

lassign [split $signal_layers -] bottom_layer top_layer
proc route_in_detail {} {
    utl::teeStringBegin
    detailed_route -output_drc $::reports/route_drc.rpt -bottom_routing_layer $::bottom_layer \
        -top_routing_layer $::top_layer -droute_end_iter $::route_iterations -verbose 1
    set log [utl::teeStringEnd]
    if {![regexp {.*Number of violations = (\d+)} $log -> violations]} {
        error "the router printed no violation count"
    }
    return $violations
}
set violations [route_in_detail]

# HOLD ON EXTRACTED WIRES

# Hold is judged on the extracted routes at the fast corner, with the
# uncertainty of the constraints, and repaired only at endpoints under
# eco_hold_margin. The database is written ahead of extraction, which drops
# the router's patches.
proc time_extracted {} {
    write_db $::results/8_route.odb
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $::results/8_route.spef
    read_spef $::results/8_route.spef
    read_sdc $::env(SDC)
}
time_extracted
set hold_before [expr {1e12 * [sta::worst_slack_scene $hold min]}]
set setup_before [expr {1e12 * [sta::worst_slack_scene $setup max]}]
puts [format "Extracted: setup %.1f ps at the slow corner, hold %.1f ps at the fast corner" $setup_before $hold_before]

set added {}
set repaired {}
if {$hold_before < $eco_hold_margin} {
    set known [dict create]
    foreach inst [$block getInsts] {
        dict set known [$inst getName] 1
    }

    # Every cell of the start is held as it is, so that the repair only adds.
    set start_cells [get_cells *]
    set_dont_touch $start_cells
    global_route -start_incremental
    repair_timing -hold -hold_margin $eco_hold_margin
    unset_dont_touch $start_cells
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
    set violations [route_in_detail]
    time_extracted
}
set hold_after [expr {1e12 * [sta::worst_slack_scene $hold min]}]
set setup_after [expr {1e12 * [sta::worst_slack_scene $setup max]}]
puts [format "Hold at the fast corner on extracted wires: %.1f ps before repair, %.1f ps after, %d buffers added" \
    $hold_before $hold_after [llength $added]]

set summary [open $reports/route.txt w]
puts $summary "router_violations $violations"
close $summary

# RECORD

set inside_after 0
foreach inst $tree_buffers {
    lassign [centre $inst] x y
    incr inside_after [in_array $x $y]
}
set record [open $reports/clock_moves.txt w]
set resized 0
set worst_change 0.0
set worst_sink 0.0
dict for {inst target} $plan {
    lassign [dict get $start $inst] - - - master origin
    lassign $origin sx sy
    lassign [centre $inst] x y
    set reason [lindex $target 4]
    set before [dict get $arrival_before $inst]
    set after [dict get $arrival_after $inst]
    set change [mean [lmap a $after b $before {expr {$a - $b}}]]
    set sink_worst 0.0
    foreach a $after b $before {
        if {abs($a - $b) > abs($sink_worst)} {
            set sink_worst [expr {$a - $b}]
        }
    }
    if {abs($change) > abs($worst_change)} {
        set worst_change $change
    }
    if {abs($sink_worst) > abs($worst_sink)} {
        set worst_sink $sink_worst
    }
    if {[$inst getMaster] ne $master} {
        incr resized
    }
    puts $record [format "moved %s %s from %.3f %.3f to %.3f %.3f (%.2f um, %s) sinks %d arrival %.1f to %.1f ps (%+.1f, worst sink %+.1f)" \
        [$inst getName] [[$inst getMaster] getName] [um $sx] [um $sy] [um $x] [um $y] \
        [um [expr {abs($x - $sx) + abs($y - $sy)}]] $reason [llength $before] [mean $before] [mean $after] \
        $change $sink_worst]
}
dict for {inst reason} $stays {
    lassign [centre $inst] x y
    puts $record [format "stays %s at %.3f %.3f (%s)" [$inst getName] [um $x] [um $y] $reason]
}
puts $record "tree_buffers [llength $tree_buffers]"
puts $record "in_lane_array_before $inside_before"
puts $record "in_lane_array_after $inside_after"
puts $record "moved [dict size $plan]"
puts $record "resized $resized"
puts $record [format "worst_mean_arrival_change_ps %+.1f" $worst_change]
puts $record [format "worst_sink_arrival_change_ps %+.1f" $worst_sink]
puts $record "nets_rerouted [expr {[llength $touched] + [llength $repaired]}]"
puts $record [format "setup_extracted_ps %.1f" $setup_after]
puts $record [format "hold_before_repair_ps %.1f" $hold_before]
puts $record "hold_buffers [llength $added]"
puts $record [format "hold_after_repair_ps %.1f" $hold_after]
close $record
puts "Clock tree buffers in the lane array: $inside_before before, $inside_after after; nets routed again: [llength $touched]"
