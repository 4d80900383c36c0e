set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set views $::env(VIEWS)
set top $::env(TOP)

# DESIGN AND PARASITICS

# The slow view's netlist and parasitics, so that the port budgets take the
# mean clock arrival of this layout as sign-off does.
foreach library [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $library
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_verilog $views/$top.v
link_design $top
read_spef $views/${top}_slow.spef

# CONSTRAINTS

# One mode a session. Its constraints are written out as the timer reads
# them, with every variable and sourced file resolved, so that the chip needs
# none of the project's files.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
write_sdc -no_timestamp $views/${top}_$::env(VIEW_MODE).sdc
