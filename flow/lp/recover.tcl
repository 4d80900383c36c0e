set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/settings.tcl
set corners {slow fast typical}
set design $::env(RESULTS)/8_route.odb
source $flow_dir/load.tcl
set results $::env(RESULTS)
set reports $results/reports
set_thread_count $route_threads

proc timing_line {label} {
    set setup [sta::worst_slack_scene [sta::find_scene slow] max]
    set hold [sta::worst_slack_scene [sta::find_scene fast] min]
    return [format "%s setup_wns_ps %.1f hold_wns_ps %.1f" $label [expr {1e12 * $setup}] [expr {1e12 * $hold}]]
}

# TIMING ON ROUTED WIRES

read_spef $results/8_route.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set before [timing_line routed]
puts $before

# ROUTING OF CHANGED CELLS

# Each cell that is new or changes size or place since the snapshot has its
# nets routed again, and no other net. The database is written, and the wires
# are extracted again.
proc cell_places {} {
    set places {}
    foreach inst [$::block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

proc route_changes {places name} {
    set changed 0
    set touched {}
    foreach inst [$::block getInsts] {
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {[dict exists $places [$inst getName]] && [dict get $places [$inst getName]] eq $now} continue
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set touched [$net getName] $net
        }
    }
    foreach net [dict values $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental

    lassign [split $::signal_layers -] bottom_layer top_layer
    utl::teeStringBegin
    detailed_route -output_drc $::reports/${name}_drc.rpt -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer -droute_end_iter $::route_iterations -verbose 1
    set log [utl::teeStringEnd]
    if {![regexp {.*Number of violations = (\d+)} $log -> violations]} {
        error "the router printed no violation count"
    }

    # The database is written ahead of extraction, which drops the router's patches.
    write_db $::results/8_recover.odb
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $::results/8_recover.spef
    read_spef $::results/8_recover.spef
    read_sdc $::env(SDC)
    puts "$name: $changed cells changed, [dict size $touched] nets routed again, $violations violations"
    return [list $changed [dict size $touched] $violations]
}

# SETUP AND HOLD

# Setup is repaired on the extracted wires first, up to its own margin. Hold
# is then repaired at the ends that the route stage left under the margin,
# and no others.
source $::env(LAYOUT_OPTIONS)
set places [cell_places]
set masters [dict map {name place} $places {lindex $place 0}]
global_route -start_incremental
repair_timing -setup -setup_margin $routed_setup_margin
set setup_repaired [timing_line setup_repaired]
puts $setup_repaired
repair_timing -hold -hold_margin $recover_hold_margin {*}$hold_repair_options

# CLOCK LEAVES

# Sign-off holds the slew at register clock pins to a limit at the typical
# corner, while the tree aims at the slow corner with small leaf buffers, and
# a few leaves pass the limit once routed. Each clock buffer whose pins see
# more than the aim here at the typical corner takes the next larger clock
# buffer, which its row has room for after legalisation.
set leaf_sizes {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
proc typical_slew {pin} {
    utl::redirectStringBegin
    report_slews -scenes typical -digits 2 $pin
    set text [utl::redirectStringEnd]
    set values [regexp -all -inline {\d+\.\d+} $text]
    if {[llength $values] == 0} {
        error "no slew read at $pin: $text"
    }
    return [tcl::mathfunc::max {*}$values]
}
set upsized_leaves 0
foreach inst [$block getInsts] {
    set index [lsearch -exact $leaf_sizes [[$inst getMaster] getName]]
    if {$index < 0 || $index == [llength $leaf_sizes] - 1} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set worst 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set worst [expr {max($worst, [typical_slew [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]])}]
    }
    if {$worst > $clock_typical_slew} {
        replace_cell $inst [lindex $leaf_sizes [expr {$index + 1}]]
        incr upsized_leaves
    }
}
puts "Clock buffers made larger for the typical corner's slew: $upsized_leaves"

# DOWNSIZING

# A logic cell outside the clock network takes the next smaller drive of its
# own function and flavour where the paths through it keep the setup margin,
# and the design keeps its worst setup and hold slack or the margins, if
# these are lower. Cells with the most slack go first.
set db [ord::get_db]
set setup_scene [sta::find_scene slow]
set hold_scene [sta::find_scene fast]
set setup_floor [expr {min($recover_setup_margin, 1e12 * [sta::worst_slack_scene $setup_scene max])}]
set hold_floor [expr {min($recover_hold_margin, 1e12 * [sta::worst_slack_scene $hold_scene min])}]
set candidates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isDoNotTouch] || [$master isSequential]} continue
    if {![regexp {^(.+)x(\d+)(f?)_ASAP7_75t_(R|L|SL)$} [$master getName] -> function drive fast flavour]} continue
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {$output eq "" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] eq "CLOCK"} continue
    set pin [get_pins [$inst getName]/[[$output getMTerm] getName]]
    if {[get_property $pin is_clock]} continue
    set slack [get_property $pin slack_max]
    if {$slack < $recover_setup_margin} continue
    lappend candidates [list [$inst getName] $function $drive $fast $flavour $slack]
}
set drives {}
foreach master [concat {*}[lmap lib [$db getLibs] {$lib getMasters}]] {
    if {[regexp {^(.+)x(\d+)(f?)_ASAP7_75t_(R|L|SL)$} [$master getName] -> function drive fast flavour]} {
        dict lappend drives $function,$flavour [list $drive$fast [$master getName]]
    }
}

proc usable {master_name} {
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $master_name]} {
            return 0
        }
    }
    return 1
}

set downsized 0
foreach candidate [lsort -real -decreasing -index 5 $candidates] {
    lassign $candidate name function drive fast flavour
    set smaller ""
    foreach pair [lsort -dictionary -index 0 [dict get $drives $function,$flavour]] {
        lassign $pair size master_name
        if {[scan $size %d] < $drive && [usable $master_name]} {
            set smaller $master_name
        }
    }
    if {$smaller eq ""} continue
    set inst [$block findInst $name]
    set original [[$inst getMaster] getName]
    replace_cell $inst $smaller
    set pin_slack [tcl::mathfunc::min {*}[lmap iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        get_property [get_pins $name/[[$iterm getMTerm] getName]] slack_max
    }]]
    if {$pin_slack < $recover_setup_margin
            || 1e12 * [sta::worst_slack_scene $setup_scene max] < $setup_floor
            || 1e12 * [sta::worst_slack_scene $hold_scene min] < $hold_floor} {
        replace_cell $inst $original
        continue
    }
    incr downsized
}
puts "Downsized $downsized of [llength $candidates] cells with slack over the margin"
puts [timing_line downsized]
repair_design
puts [timing_line repaired]
detailed_placement
check_placement -verbose
set resized 0
foreach inst [$block getInsts] {
    if {[dict exists $masters [$inst getName]] && [dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
lassign [route_changes $places downsized] changed rerouted violations

# HOLD AFTER ROUTING

# The new wires move hold by a few picoseconds, so the ends under the margin
# are repaired once more and their nets routed again.
set places [cell_places]
global_route -start_incremental
repair_timing -hold -hold_margin $recover_hold_margin {*}$hold_repair_options
detailed_placement
lassign [route_changes $places hold] hold_changed hold_rerouted hold_violations

# TIMING AFTER DOWNSIZING

set after [timing_line recovered]
puts $after

set summary [open $reports/recover.txt w]
puts $summary $before
puts $summary $setup_repaired
puts $summary $after
puts $summary "upsized_clock_buffers $upsized_leaves"
puts $summary "downsized_cells $downsized"
puts $summary "resized_cells $resized"
puts $summary "changed_cells $changed"
puts $summary "rerouted_nets $rerouted"
puts $summary "router_violations $violations"
puts $summary "hold_changed_cells $hold_changed"
puts $summary "hold_rerouted_nets $hold_rerouted"
puts $summary "hold_router_violations $hold_violations"
close $summary
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} > $reports/recover_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 > $reports/recover_hold.txt
