set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set corners {slow fast}
set design $::env(RESULTS)/2_grid.odb
source $flow_dir/load.tcl
set results $::env(RESULTS)
set micron [$block getDbUnitsPerMicron]

# EDGES

# The bank rows cover the west edge but for the strip between them, so every
# west port enters there and no port wire crosses a bank. The south ports
# stand east of the reverse bank row.
set strip_bottom 0.0
set strip_top [expr {double([[$block getCoreArea] yMax]) / $micron}]
set bank_row_end 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bank_master} continue
    set box [$inst getBBox]
    set bottom [expr {double([$box yMin]) / $micron}]
    set top [expr {double([$box yMax]) / $micron}]
    if {$bottom < 1.0} {
        set strip_bottom [expr {max($strip_bottom, $top + $halo)}]
    } else {
        set strip_top [expr {min($strip_top, $bottom - $halo)}]
    }
    set bank_row_end [expr {max($bank_row_end, double([$box xMax]) / $micron)}]
}
set width [expr {double([[$block getDieArea] xMax]) / $micron}]

set west_ports [get_ports {clk rst_n hclk hresetn s_est_* s_ahb_*}]
set east_ports [get_ports {m_res_*}]
set south_ports [get_ports {test_mode scan_en scan_in[*] scan_out[*]}]
set signal_ports [lmap bterm [$block getBTerms] {
    if {[[$bterm getNet] isSpecial]} continue
    set bterm
}]
if {[llength $west_ports] + [llength $east_ports] + [llength $south_ports] != [llength $signal_ports]} {
    error "some ports have no edge"
}

set_io_pin_constraint -pin_names $west_ports -region left:$strip_bottom-$strip_top
set_io_pin_constraint -pin_names $east_ports -region right:*
set_io_pin_constraint -pin_names $south_ports -region bottom:[expr {$bank_row_end + $pin_halo}]-$width
place_pins -hor_layers M4 -ver_layers M5

write_db $results/3_pins.odb
write_def $results/3_pins.def
