set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set corners {slow fast}
set design $::env(RESULTS)/5_place.odb
source $flow_dir/load.tcl
set results $::env(RESULTS)
set micron [$block getDbUnitsPerMicron]

# PORT BUFFERS

# Every switching port gets a buffer of its own beside it, so that its wire and
# load stay the same whatever the logic behind it becomes. The placement
# stages leave some inputs on logic and flops directly.
buffer_ports -inputs -outputs
detailed_placement

# MACRO CLOCK PINS

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of their registers. So each macro clock pin is moved off clk onto
# a leaf buffer of its own beside the pin, which the tree builder balances as
# one more sink of the register tree. Hung on register leaves after the tree
# instead, the pins came 45 to 120 ps late, because each one loads 25 fF at the
# die edge, far from any register leaf.
set clock_net [$block findNet $core_clock]
set macro_buffers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm $macro_clock_pin]
    if {[$pin getNet] ne $clock_net} {
        error "[$inst getName] is clocked from [[$pin getNet] getName], not $core_clock"
    }
    lassign [$pin getAvgXY] found x y
    set buffer [insert_buffer -buffer_cell $macro_clock_buffer \
        -load_pins [get_pins [$inst getName]/$macro_clock_pin] \
        -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
        -buffer_name macro_clock -net_name macro_clock]
    set_dont_touch $buffer
    lappend macro_buffers $buffer
}
detailed_placement

# TREE

# Clock wires are estimated on M5, where the router puts most of the tree,
# rather than at the platform's mean clock resistance.
set_wire_rc -clock -layer $clock_wire_layer
source $::env(LAYOUT_OPTIONS)
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$clock_tree_options
foreach buffer $macro_buffers {
    unset_dont_touch $buffer
}

# PORT BUDGETS

# The port delays count from the mean clock arrival, which exists only now.
# Constraints are read again with the tree in place.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)

# REPAIR

# Setup is repaired at the slow corner and hold at the fast one. scan_en is
# free in the flow constraints, so the shift paths get their hold repair too.
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_connect

detailed_placement
check_placement -verbose

# REPORTS

set reports $results/reports
set summary [open $reports/cts.txt w]
set setup [sta::find_scene slow]
set hold [sta::find_scene fast]
puts $summary [format "setup_wns_ps %.1f" [expr {1e12 * [sta::worst_slack_scene $setup max]}]]
puts $summary [format "setup_tns_ps %.1f" [expr {1e12 * [sta::total_negative_slack_scene_cmd $setup max]}]]
puts $summary [format "hold_wns_ps %.1f" [expr {1e12 * [sta::worst_slack_scene $hold min]}]]
puts $summary [format "hold_tns_ps %.1f" [expr {1e12 * [sta::total_negative_slack_scene_cmd $hold min]}]]
close $summary
foreach corner $corners {
    report_clock_latency -scenes $corner > $reports/cts_latency_$corner.txt
}
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew fanout} > $reports/cts_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 > $reports/cts_hold.txt

write_db $results/6_cts.odb
write_def $results/6_cts.def
