# HOT SPOTS

set supply_volts 0.70
set hot_tile 10.0                       ;# um, as in the drop maps of the run records
set hot_fraction 0.80                   ;# tiles at this share of the rail's worst drop or more
set hot_points 16                       ;# worst supply pins kept for each tile

# STRAPS AND VIAS

# Each new M5 strap is fed from the rails below by the grid's own via stack
# (M2 to M5) and joins the M6 straps above by its M5 to M6 via.
set strap_layer M5
set strap_width 0.120
set strap_track_offset 0.012
set strap_track_pitch 0.048
set strap_reach 2.0                     ;# um either side of a hot pin where a strap may stand
set strap_served 1.2                    ;# um, a pin this close to a strap of its net is fed
set straps_per_tile 4
set rail_stack {VIA23_1_3_36_36 VIA34_1_2_58_52 VIA45_1_2_58_58}
set strap_via via5_6_120_288_1_2_58_322

# The bands along the die's edges keep the least spacing of wide M8 and M9
# shapes from the first strap.
set edge_clearance 1.0
set edge_margin 0.050
set edge_min_width 0.500

# Room kept from every shape of another net, for each layer of a new strap
# or via. Metal gets its wide-shape spacing and the end-of-line margin, cuts
# the cut spacing of the layer above V1 and some more.
set clearance {M3 0.036 M4 0.072 M5 0.072 M6 0.072 M7 0.072 M8 0.040 M9 0.040 V2 0.054 V3 0.054 V4 0.054 V5 0.054 V7 0.054 V8 0.054}

# CLOCK BUFFERS

# The lane array is where the lane registers stand: a bin that holds this many
# of them is inside it. A clock buffer in such a bin moves to a bin that holds
# fewer, on the array's edges or in the rows between its lane groups, chosen
# so that its sinks' clock arrival changes least.
set lane_registers u_search.g_lane*
set lane_bin 5.0                        ;# um
set lane_bin_registers 4
# The lanes also fill the rows under phase table 1 and the channel between
# reverse banks 6 and 7, so that a buffer there can stand over 20 um from any
# open bin, and fewer open bins lie within reach. Three a bin still keep the
# buffers 1.7 um apart on average.
set lane_bin_buffers 3                  ;# moved buffers that one bin takes, so that they stay apart
set lane_move_limit 25.0                ;# um, a buffer further from any such bin stays
set hot_move_limit 6.0                  ;# um, a buffer in a hot tile moves at most this far to a via stack
set hot_across_weight 0.5               ;# weight of a step across rows against one along the rail
set lane_rail_reach 3.0                 ;# um along each rail from a moved buffer to the nearest via stack
set lane_candidates 8                   ;# places timed for each buffer, those of the least detour
set lane_upsize_delay 2.0               ;# ps, a buffer whose sinks come this much later is tried larger

# HOLD

# Hold is repaired on the extracted routes. The margin covers what sign-off
# read under the flow's own extracted hold at the fast corner, up to 0.5 ps
# on cpr_top and its ECO layouts.
set eco_hold_margin 1.0                 ;# ps

# The ECO and the patch are timed against the sign-off bounds.
set spare_patch_reserve 0
