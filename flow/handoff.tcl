set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set spare_patch_reserve 0               ;# sign-off bounds from here on
set corner $::env(VIEW_CORNER)
set corners [list $corner]
set design $::env(RESULTS)/final.odb
source $flow_dir/load.tcl
set views $::env(VIEWS)
file mkdir $views

# PARASITICS

# One session a corner, so that each timing view has its own corner's clock
# to output and no other.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $views/cpr_top_$corner.spef
write_spef $spef
read_spef $spef
set_propagated_clock [all_clocks]

# VIEWS

write_timing_model -library_name cpr_top_$corner $views/cpr_top_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef $views/cpr_top.lef
    write_verilog $views/cpr_top.v
}
