# FLOORPLAN

# 3:2 on the site and row grid, 3,053 sites by 407 rows, 89.6% of the area of
# cpr_top. All of the height comes out of the strip between the bank rows.
set die_width 164.862
set die_height 109.890

# PINS

# The strip between the bank rows is 6.2 um lower than in cpr_top, so the
# west ports share it between M4 and M6.
set horizontal_pin_layers {M4 M6}

# The result ports of cpr_top lay between 34.092 and 58.860 um of its 116.100
# um height (pin centres) in release 1.8, 29.4% to 50.7%, and the derivative
# keeps that share of its own height, taken to the nearest tenths. Release
# 1.9's lie between 39.276 and 55.404 um, inside it.
set east_pin_span {0.30 0.50}           ;# of the die height, the tracks open to east pins

# PLACEMENT

# The keep-outs leave 9,057 um2 of rows, 55% filled at the floorplan, and the
# lane array's blockage holds its part to that average, so the cells take 71%
# of the sites that global placement may fill. The target leaves two points
# over that, where the base's 0.60 lay under its 63%.
set placement_density 0.73

# FLOORPLAN CHECK

# The derivative's outline replaces the base's 56%.
set target_outline {164.862 109.890}
set utilisation_window {61.0 68.5}      ;# percent, 62.5% at the floorplan

# ROUTING

# The smaller outline packs the combiner tighter between the bank rows. With
# a fifth of every layer held back, the second global route ended one M6
# track short over the east edge of phase table 1 (9 wires on 8 tracks at x
# 119.1 um, y 48.5 um) on the netlist of commit 1ae0668, and with a sixth
# held back both routes ended one horizontal track short in six gcells at x
# 37.6 to 38.2 um, y 46 to 57.6 um, on that of commit 3109fa9. There the
# combiner's cells crowd a core strap pair, whose via stacks take tracks at
# every row (10 to 23 left). The layers stand at 22% overall, so a tenth is
# held back, and the detailed router leaves no violation.
set route_adjustment 0.10

# REVISION B PATCH

# Revision B's function is in this level's netlist, so no patch follows.
set spare_patch_reserve 0
