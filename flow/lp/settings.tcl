# PLACEMENT

# The keep-outs leave cpr_top's 11,165 um2 of rows, 43.2% filled at the
# floorplan. With the lane array's blockage at that average, the cells take
# 60.6% of the sites that global placement may fill, and 62.6% after its
# timing repair (+3.3% of area). The target leaves two points over that.
set placement_density 0.65

# The lane array draws 9.5 of the 15.1 mW of logic. Its blockage held it to
# the block's average of 44% of the rows, so that its current spread over as
# many straps as the rest. Held to 58%, under the 60.6% at which the cells
# fill the other sites that placement may fill, its wires and the broadcast
# into it are shorter (0.28 mW less in the first trial), while the worst
# drop stays beside the banks.
set lane_array_density 58               ;# percent

# CLOCK TREE

# The tree is built for power. The leaf buffers of cpr_top were 130 BUFx12f
# at a 60 ps slew aim, which drew 2.0 of the 2.7 mW of revision B's clock
# network. A tree of BUFx4 and BUFx6f at 110 ps draws 2.1 mW. With BUFx12f
# allowed in the trunk the tree came two levels shallower but drew 2.4 mW,
# because the tree builder then took 94 of them.
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R}
set clock_max_slew 110                  ;# ps at the slow corner

# The tree builder's own span for a leaf's registers split the sinks of this
# netlist into 241 to 276 leaves and 316 to 336 buffers, which drew 2.6 mW
# where 175 leaves drew 2.1. Leaves that may span 150 um take the tree to 170
# leaves and 195 buffers; wider spans give the same tree.
set clock_leaf_span 150                 ;# um

# At that aim two routed leaves of 28 and 52 registers read 61 and 65 ps at
# the typical corner, where sign-off allows 60. After routing, a clock buffer
# whose pins read over this aim at the typical corner takes the next size.
set clock_typical_slew 57               ;# ps

# SETUP ON ROUTED WIRES

# With this level's smaller clock buffers the detailed routes cost the worst
# setup paths about 10 ps against the global routes (+9.7 to +0.3 ps in the
# flow), and sign-off then read +6.9 ps against the +19 ps floor. Setup is
# repaired once more on the extracted wires, up to the floor less the 6.4 ps
# by which the flow reads under sign-off, plus what the routes of the repairs
# and the downsizing after it took in the first trial (+16.4 to +13.5 ps), and
# 3.5 ps to spare.
set routed_setup_margin 19              ;# ps at the slow corner

# SIZING AFTER ROUTING

# Cells are made smaller where setup keeps more than the margin, after hold
# is repaired up to its own. The flow's setup reads about 6.6 ps under
# sign-off's and its hold about 0.3 ps over (cpr_top, release 1.1), so the
# sign-off floors of +19 ps setup and +10 ps hold keep about 3 and 2 ps.
set recover_setup_margin 20             ;# ps at the slow corner
set recover_hold_margin 14              ;# ps at the fast corner

# ROUTING

# The combiner crowds a core strap pair in a column of gcells at x 37.6 to
# 39.3 um, y 54.7 to 58.7 um, as at the cost-down level. Global routing ends
# with three of them short on M2 and M4 while a sixth of every layer is held
# back, and with none short at a tenth.
set route_adjustment 0.10

# REVISION B PATCH

# Revision B's function is in this level's netlist, so no patch follows.
set spare_patch_reserve 0
