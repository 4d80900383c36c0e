# KIT

set platform_dir $::env(PLATFORM_DIR)
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap flavour {R L SL} {string cat $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef}]
set macro_lefs [list $platform_dir/lef/fakeram_256x64.lef $platform_dir/lef/fakeram7_128x64.lef]
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# FLOORPLAN

set die_width 174.150                   ;# um, 3:2 at 56% of the frozen netlist, fixed at RTL freeze
set die_height 116.100
set bank_master fakeram_256x64
set table_master fakeram7_128x64
set halo 2.0                            ;# macro edges without pins
set pin_halo 4.0                        ;# macro edges with pins
set pin_channel 14.0                    ;# between the facing banks of a pair
set macro_pin_pitch 0.048               ;# M4 tracks, on which the macro pins must fall
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25.0

# The floorplan check holds a layout to these.
set target_outline {174.150 116.100}   ;# um, fixed at RTL freeze
set utilisation_window {54.5 62.0}      ;# percent, 56% at the floorplan less removed buffers, more repair

# SCAN

set scan_chains 8
set core_clock clk
set fabric_clock hclk
set fabric_chain 7                      ;# hclk registers, never mixed with clk
set sync_first_stage *.stage1_q*
set scan_skip u_reset_sync.*
set scan_driver BUFx2_ASAP7_75t_R

# SPARE CELLS

# Any register lies within the reach of a cluster, counted along x and y. A
# grid of the same pitch reaches every point but those under the macros.
set spare_pitch 20.0                    ;# um
set spare_reach 20.0                    ;# um
set spare_line_width 4.0                ;# um of cells in each row of a cluster
set spare_edge_keep 10.0                ;# um from the north and south edges
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_mix {
    NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 INVx1_ASAP7_75t_R 2
    AO21x1_ASAP7_75t_R 1 OA21x2_ASAP7_75t_R 1 XOR2x1_ASAP7_75t_R 1
    BUFx4_ASAP7_75t_R 1 BUFx12f_ASAP7_75t_R 1 TIEHIx1_ASAP7_75t_R 1 SDFHx1_ASAP7_75t_R 1
}
set spare_patch_registers u_regs.rsp_rdata_q*
set spare_patch_clusters 2
set spare_patch_mix {NOR2x1_ASAP7_75t_R 3 NAND2x1_ASAP7_75t_R 2 AO21x1_ASAP7_75t_R 1}

# Revision B's metal patch puts a spare gate ahead of each of these read-data
# registers of revision A, where the read multiplexer's last wire may already
# cross tens of microns. The layout keeps part of their crossing bound free,
# so that the gate and its detour to a cluster still meet the bound.
set spare_patch_bits {6 8 9}
set spare_patch_reserve 120             ;# ps at the slow corner

# PINS

set horizontal_pin_layers M4                ;# west and east edges

# PLACEMENT

set placement_density 0.60              ;# target of global placement in every bin

# ROUTING LAYERS

set signal_layers M2-M7
set clock_layers M4-M7

# CLOCK TREE

set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_wire_layer M5
set clock_max_slew 60                   ;# ps at the slow corner, under the typical-corner limit
set clock_max_skew 50                   ;# ps, with room for the macro pins under the 80 ps limit
set macro_clock_pin clk
set macro_clock_buffer BUFx8_ASAP7_75t_R
set setup_margin 0                      ;# ps at the slow corner
set hold_margin 10                      ;# ps at the fast corner

# ROUTING

set route_threads 8

# The combiner between the bank rows fills a column of gcells at x 37.6 to
# 38.2 um to what detailed routing can take. With a fifth or a sixth of every
# layer held back from global routing, one of them ends up to two tracks
# short, and with a tenth none does.
set route_adjustment 0.10               ;# share of each layer's tracks held back from global routing
set route_congestion_iterations 100     ;# global routing rounds against overflow
set route_iterations 64

# FILL AND FINAL VIEWS

# Fill takes the flavour of its neighbours, so every flavour's filler is given.
set filler_cells [concat {*}[lmap flavour {R L SL} {list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour}]]
set physical_cells [concat $tap_cell $filler_cells]

# LEVEL SETTINGS

# A level that names a settings file of its own changes the values above.
if {[info exists ::env(LEVEL_SETTINGS)] && $::env(LEVEL_SETTINGS) ne ""} {
    source $::env(LEVEL_SETTINGS)
}
