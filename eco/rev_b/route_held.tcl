set eco_dir [file dirname [file normalize [info script]]]
source $eco_dir/../../flow/settings.tcl
set input $::env(ECO_ROUTE_INPUT)
set nets $::env(ECO_ROUTE_NETS)
set output $::env(ECO_ROUTE_OUTPUT)
set report $::env(ECO_ROUTE_REPORT)
set scratch [file rootname $output]
set converter [list python3 $eco_dir/held_nets.py]
set guard_net held_rule_guard
file delete -force $output $report
file mkdir [file dirname $output] [file dirname $report]

# HELD NETS

# Every net outside the list becomes a special net whose wires and vias are
# fixed shapes, because the router otherwise rips up and moves neighbours and
# clock trunks, whatever their wire type or dont_touch says. Wires under a
# non-default rule get guard strips on a net of their own, so that new wire
# keeps the rule's spacing from them.
exec {*}$converter hold $tech_lef $input $nets $scratch.held.def --guard-net $guard_net >@ stdout 2>@ stderr

# SCRATCH DESIGN

# The scratch design is read from DEF, since reading the routed database
# here crashed.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $scratch.held.def
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

set listed {}
set handle [open $nets]
foreach line [split [read $handle] "\n"] {
    set name [string trim [lindex [split $line "#"] 0]]
    if {$name ne ""} {
        lappend listed $name
    }
}
close $handle
set free {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
        lappend free [$net getName]
    }
}
if {[lsort $free] ne [lsort $listed]} {
    error "the nets left free to route are not the listed ones: $free"
}

# ROUTE

set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -verbose

lassign [split $signal_layers -] bottom_layer top_layer
set route_options [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter $route_iterations -disable_via_gen -verbose 1]
detailed_route -output_drc $scratch.guarded_drc.rpt {*}$route_options

# FINAL CHECK

# The guard strips break width and spacing rules of their own and count in
# the router's closing check, so they are removed and the router runs once
# more. It finds the new wires in place and only mends what is left.
set guard [$block findNet $guard_net]
if {$guard ne "NULL"} {
    odb::dbNet_destroy $guard
}
utl::teeStringBegin
detailed_route -output_drc $scratch.drc.rpt {*}$route_options
set log [utl::teeStringEnd]
if {![regexp {.*Number of violations = (\d+)} $log -> violations]} {
    error "the router printed no violation count"
}
set antennas [check_antennas -report_file $scratch.antenna.rpt]
write_def $scratch.routed.def

# SPLICE

# Only the listed nets' NETS entries are taken from the scratch design, so
# the input's own text stands for everything else.
exec {*}$converter splice $tech_lef $input $nets $scratch.routed.def $output --report $report >@ stdout 2>@ stderr
set sections [exec {*}$converter compare $input $output $nets]
puts $sections

set summary [open $report a]
puts $summary "router_violations $violations"
puts $summary "antenna_violations $antennas"
puts $summary $sections
close $summary

if {$violations > 0} {
    error "the router leaves $violations violations, see $scratch.drc.rpt"
}
if {$antennas > 0} {
    error "$antennas antenna violations on the new wiring, see $scratch.antenna.rpt"
}
set handle [open $report]
set text [read $handle]
close $handle
if {![regexp -line {^rule_spacing_faults (\d+)$} $text -> rule_faults]} {
    error "$report gives no count of rule spacing faults"
}
if {$rule_faults > 0} {
    error "new wiring lies inside the spacing of a non-default rule at $rule_faults places, see $report"
}
