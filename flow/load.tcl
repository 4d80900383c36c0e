# LIBRARIES

define_corners {*}$corners
foreach corner $corners {
    foreach library [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIBS)] {
        read_liberty -corner $corner $library
    }
}

# DESIGN

if {[file extension $design] eq ".v"} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_verilog $design
    link_design $::env(TOP)
} else {
    read_db $design
    set_routing_layers -signal $signal_layers -clock $clock_layers
}
set block [ord::get_db_block]

# CONSTRAINTS

# A constraint that names a missing object only warns, so its text is kept
# and the stage stops on it.
utl::teeStringBegin
read_sdc $::env(SDC)
if {[regexp -line {^.*not found.*$} [utl::teeStringEnd] missing]} {
    error "constraints name an object that the design lacks: $missing"
}

# Reserve for revision B's patch, in the layout's timing only
if {$spare_patch_reserve > 0} {
    set patch_ends [get_pins [lmap bit $spare_patch_bits {string cat "u_regs.rsp_rdata_q\\\[$bit\\\]*/D"}]]
    if {[llength $patch_ends] != [llength $spare_patch_bits]} {
        error "[llength $patch_ends] patched read-data registers found, not [llength $spare_patch_bits]"
    }
    set patch_bound [expr {[get_property [get_clocks clk] period] - $spare_patch_reserve}]
    set_max_delay $patch_bound -ignore_clock_latency -from [get_clocks hclk] -to $patch_ends
}

source $platform_dir/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
