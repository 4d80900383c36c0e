set rev_b_dir [file dirname [info script]]
set flow_dir $rev_b_dir/../../flow
source $flow_dir/settings.tcl
set corners {slow fast typical}
set results $::env(REV_B_RESULTS)
set reports $results/reports

# LIBRARIES AND LAYOUT

# The routed DEF is the revision's layout as it stands. The database is read
# from it for the views and the timing alone.
define_corners {*}$corners
foreach corner $corners {
    foreach library [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIBS)] {
        read_liberty -corner $corner $library
    }
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $results/final.def
set block [ord::get_db_block]
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl

write_db $results/final.odb
write_verilog -remove_cells $physical_cells $results/final.v

source $flow_dir/final_timing.tcl
