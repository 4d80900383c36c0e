# SETTINGS

set top $env(SYNTH_TOP)
set out_dir $env(SYNTH_DIR)
set_thread_count $env(NUM_THREADS)

# LIBRARIES

# The first library sets the units, and the macros come last.
foreach library $env(SYNTH_LIBS) {
    read_liberty $library
}
set_dont_use $env(DONT_USE_CELLS)

# DESIGN

set sources {}
set list [open $env(SYNTH_FILES)]
foreach line [split [read $list] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    lappend sources $line
}
close $list
set defines {}
foreach define [split [expr {[info exists env(SYNTH_DEFINES)] ? $env(SYNTH_DEFINES) : ""}]] {
    if {$define ne ""} {
        lappend defines -define $define
    }
}
read_rtl -top $top {*}$defines {*}$sources

# Registers keep their names and polarity, so that the equivalence check and
# the sign-off netlist comparison pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -cells ICGx1_ASAP7_75t_R

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# The port budgets count from the registers' mean clock arrival, as the
# constraints set them after the tree. A given clock latency makes synthesis
# count them so too (by default an input gains the whole tree and an output
# loses it), and keeps its tree estimate behind the clock gates.
set_clock_latency 1 [all_clocks]

# SYNTHESIS

file delete -force $out_dir/stages $out_dir/hints
synthesize -effort $env(SYNTH_EFFORT) -stages $out_dir/stages
write_hints $out_dir/hints
write_netlist $out_dir/$top.v

# REPORTS

report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 5 > $out_dir/paths.txt
report_cell_usage -flat > $out_dir/cells.txt
report_check_types > $out_dir/electrical.txt

set total 0
set buffers 0
set ties 0
set registers 0
set gates 0
set slvt 0
foreach cell [get_cells *] {
    if {[get_property $cell is_macro]} continue
    set master [get_property $cell ref_name]
    incr total
    if {[get_property $cell is_buffer]} { incr buffers }
    if {[string match TIE* $master]} { incr ties }
    if {[string match DFF* $master] || [string match SDF* $master]} { incr registers }
    if {[string match ICG* $master]} { incr gates }
    if {[string match *_SL $master]} { incr slvt }
}
set summary [open $out_dir/summary.txt w]
puts $summary "cells $total"
puts $summary "logic_cells [expr {$total - $buffers - $ties}]"
puts $summary "buffers $buffers"
puts $summary "flip_flops $registers"
puts $summary "clock_gates $gates"
puts $summary "slvt_cells $slvt"
puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / $total}]]
puts $summary [format "ideal_clock_slack_ps %.1f" [worst_slack -max]]
close $summary
