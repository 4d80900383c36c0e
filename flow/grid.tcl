set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set corners {slow fast}
set design $::env(RESULTS)/1_floorplan.odb
source $flow_dir/load.tcl
set results $::env(RESULTS)

# SUPPLY NETS

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID

# M8 and M9 carry nothing but the supply, VDD and VSS side by side at the
# least spacing of straps over 1 um wide. They spread the current of the
# banks towards the bumps further east. Straps stay under 1.8 um, above which
# a via needs two cuts.
set straps {
    M5 {width 0.120 spacing 0.072 pitch 5.400 offset 0.300}
    M6 {width 0.288 spacing 0.096 pitch 5.400 offset 0.513}
    M7 {width 0.544 spacing 0.806 pitch 2.700 offset 1.000}
    M8 {width 1.600 spacing 1.000 pitch 5.200 offset 0.500}
    M9 {width 1.600 spacing 1.000 pitch 5.200 offset 0.500}
}
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
dict for {layer strap} $straps {
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}

# The cut pitches keep the via arrays between M6 and M7 and between M8 and M9
# on the deck's spacing, which the default arrays break.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID

# The macros' supply pins run across them on M4. Extra M5 straps over each
# macro take their current up to the core grid's M6.
# A level may stop the core straps nearer the macros than the row keep-outs,
# so that a rail that starts just outside a keep-out still gets its vias.
set macro_grid_halo [expr {[info exists macro_grid_halo] ? $macro_grid_halo : $halo}]
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [list $bank_master $table_master] -halo $macro_grid_halo
add_pdn_stripe -grid macros -layer M5 -width 0.120 -spacing 0.960 -pitch 2.160 -offset 0.540
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

write_db $results/2_grid.odb
write_def $results/2_grid.def
