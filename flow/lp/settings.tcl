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
# network. On revision B's netlist, a tree of BUFx4 to BUFx8 at 80 ps drew
# 2.31 mW, and one of BUFx4 and BUFx6f at 110 ps 2.09 mW, while the
# flip-flops drew 6.28 mW with either. The looser aim costs about 8 ps of
# setup, which the 80 ps tree was kept to spare. With the sequencer of
# release 1.9 the level drew 13.645 mW of logic at 80 ps, over its
# 13.55 mW limit, and 13.527 mW at 110 ps, where the setup repair on the
# routed wires below gives the setup back (+21.6 ps at sign-off).
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R}
set clock_max_slew 110                  ;# ps at the slow corner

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

# On the netlist of commit 3109fa9 the second global route, after the
# repairs, ended one horizontal track short in one gcell under the north
# bank row (x 57.0 um, y 69.5 um) with a fifth of every layer held back. A
# sixth less held back, as at the 1.25 GHz grade, routes it without overflow.
set route_adjustment 0.15
