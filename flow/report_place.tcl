set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set corners {slow fast typical}
set design $::env(RESULTS)/5_place.odb
source $flow_dir/load.tcl
set results $::env(RESULTS)
set reports $results/reports
set micron [$block getDbUnitsPerMicron]

estimate_parasitics -placement

# CHECKS

# Every endpoint must be timed. An endpoint that only a set_max_delay bounds,
# such as the asynchronous reset into its synchroniser, counts as timed.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks
set unchecked {}
foreach line [split [utl::teeStringEnd] "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Warning:* $name]} continue
    set bounded 0
    set ends [concat [get_pins -quiet $name] [get_ports -quiet $name]]
    if {[llength $ends] && ![catch {find_timing_paths -to $ends -path_delay max} paths]} {
        foreach path $paths {
            if {[$path is_path_delay] && ![$path is_unconstrained]} {
                set bounded 1
            }
        }
    }
    if {!$bounded} {
        lappend unchecked $name
    }
}
if {[llength $unchecked]} {
    error "untimed endpoints or clocks: [join $unchecked {, }]"
}

check_placement -verbose
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# TIMING

# Setup at the slow corner and hold at the fast one, with ideal clocks and
# wires estimated from the placement.
set summary [open $reports/place.txt w]
set setup [sta::find_scene slow]
set hold [sta::find_scene fast]
puts $summary [format "setup_wns_ps %.1f" [expr {1e12 * [sta::worst_slack_scene $setup max]}]]
puts $summary [format "setup_tns_ps %.1f" [expr {1e12 * [sta::total_negative_slack_scene_cmd $setup max]}]]
puts $summary [format "hold_wns_ps %.1f" [expr {1e12 * [sta::worst_slack_scene $hold min]}]]
puts $summary [format "hold_tns_ps %.1f" [expr {1e12 * [sta::total_negative_slack_scene_cmd $hold min]}]]
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew fanout} > $reports/setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 > $reports/hold.txt

set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $tap_cell} continue
    incr cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}
puts $summary "placed_cells $cells"
puts $summary [format "cell_area_um2 %.1f" $cell_area]

# DROP ESTIMATE

set supply_voltage 0.70
set bump_pitch 50.0
set bump_pad 16.0
set logic_activity 0.4                  ;# toggles a cycle at inputs and registers
set bank_power 6.0e-3                   ;# W, given for the analysis
if {[info exists bank_analysis_power]} {
    set bank_power $bank_analysis_power
}
set table_power 3.5e-3

# The kit gives M8 and M9 no resistance, which stops the drop analysis. These
# are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Logic power comes from a flat activity at the inputs and registers. The
# macros count the figures given for the analysis, in place of their views'.
set_power_activity -input -activity $logic_activity
set_power_activity -global -activity $logic_activity
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $bank_master} {
        set_pdnsim_inst_power -inst [$inst getName] -power $bank_power -corner typical
    } elseif {$master eq $table_master} {
        set_pdnsim_inst_power -inst [$inst getName] -power $table_power -corner typical
    }
}
report_power -corner typical > $reports/power.txt

# Before the clock tree each gated clock hangs on its clock gate, which would
# carry the power of the whole branch on one spot. That power is shared out
# among the gate's registers, where the tree's buffers will stand.
set typical [sta::find_scene typical]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set sinks [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        $iterm getInst
    }]
    lassign [sta::instance_power [get_cells [$inst getName]] $typical] internal switching leakage total
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$total - $switching}] -corner typical
    set share [expr {$switching / max(1, [llength $sinks])}]
    foreach sink $sinks {
        set own [lindex [sta::instance_power [get_cells [$sink getName]] $typical] 3]
        set_pdnsim_inst_power -inst [$sink getName] -power [expr {$own + $share}] -corner typical
    }
}

# VDD and VSS bumps alternate on a grid centred on the die, at every
# position whose centre lies on the die. Each pad feeds every M9 strap of its
# net under it and inside the die, at the pad's centre line.
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $micron}]
set height [expr {double([$die yMax]) / $micron}]
set columns [expr {int(floor($width / $bump_pitch)) + 1}]
set rows [expr {int(floor($height / $bump_pitch)) + 1}]
set x0 [expr {($width - ($columns - 1) * $bump_pitch) / 2}]
set y0 [expr {($height - ($rows - 1) * $bump_pitch) / 2}]
set bumps(VDD) {}
set bumps(VSS) {}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        lappend bumps($net) [expr {$x0 + $column * $bump_pitch}] [expr {$y0 + $row * $bump_pitch}]
    }
}

foreach net {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend straps [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
        }
    }
    set volts [expr {$net eq "VDD" ? $supply_voltage : 0.0}]
    set file [open $reports/sources_$net.csv w]
    foreach {x y} $bumps($net) {
        foreach strap [lsort -real -unique $straps] {
            if {abs($strap - $x) <= $bump_pad / 2} {
                puts $file [format "%.3f, %.3f, 0.1, %.3f" $strap $y $volts]
            }
        }
    }
    close $file
    utl::teeStringBegin
    analyze_power_grid -net $net -corner typical -vsrc $reports/sources_$net.csv \
        -voltage_file $reports/voltage_$net.csv
    regexp {Total power\s*:\s*(\S+)} [utl::teeStringEnd] -> power
    set worst 0.0
    set file [open $reports/voltage_$net.csv]
    gets $file
    while {[gets $file line] >= 0} {
        set voltage [lindex [split $line ,] end]
        set worst [expr {max($worst, abs($voltage - $volts))}]
    }
    close $file
    puts $summary [format "ir_drop_%s_pct %.2f" $net [expr {100 * $worst / $supply_voltage}]]
    puts $summary "bumps_$net [expr {[llength $bumps($net)] / 2}]"
    puts $summary [format "power_%s_mw %.1f" $net [expr {1e3 * $power}]]
}
close $summary
