# ROUTING

# Repair at 800 ps puts more buffers into the combiner below the north banks
# and before the phase tables' pins, and with a fifth of every layer held back
# the second global route ended one M4 track short there (fast-1). A sixth
# less held back leaves M4 at 30% use overall and routes without violations.
set route_adjustment 0.15

# REPAIR MARGINS

# Repair stops near zero slack in the flow, whose setup reads about 6.6 ps
# under sign-off's, so a mended path would sign off near +7 ps against the
# grade's +19 ps floor. Setup repair aims at the floor less that difference.
set setup_margin 13                     ;# ps at the slow corner

# Hold is last repaired on the global routes. With 11.5 ps there, the
# grade's detailed routes read +10.6 ps in the flow and +9.95 ps at sign-off
# on a scan path in the combiner (run fast-4's first trial), under the
# +10 ps floor. The margin covers both losses with 1.5 ps to spare.
set hold_margin 13                      ;# ps at the fast corner

# POWER GRID

# The row just above phase table 0 starts exactly at the table's 2 um
# keep-out, where the core straps stop, so its VSS rail from x 101 to 103.5 um
# got no via up. With a clock gate placed on it, sign-off read 19.1 mV
# (2.73% against the 2.4% limit) on that rail alone. Stopped 0.1 um nearer
# the macros, as at the wide-bank derivative, the straps reach it.
set macro_grid_halo 1.9                 ;# um

# REVISION B PATCH

# Revision B's function is in this level's netlist, so no patch follows.
set spare_patch_reserve 0
