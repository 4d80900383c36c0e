# READ BACK

# The hand-off netlist with the slow view's parasitics and one mode's written
# constraints, in a session that has none of the project's files. Every
# object that the constraints name must exist.
set views $::env(VIEWS)
set top $::env(TOP)
foreach library [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $library
}
read_verilog $views/$top.v
link_design $top
read_spef $views/${top}_slow.spef

utl::teeStringBegin
read_sdc $views/${top}_$::env(VIEW_MODE).sdc
set messages [utl::teeStringEnd]
if {[regexp -line {^.*(not found|Error|error).*$} $messages problem]} {
    error "the written constraints do not read back: $problem"
}
set clocks [lmap clock [all_clocks] {get_name $clock}]
puts [format "read back %s: clocks %s, setup %.1f ps, hold %.1f ps" $::env(VIEW_MODE) [join $clocks ", "] \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]
