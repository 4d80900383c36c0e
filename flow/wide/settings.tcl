# MACROS

set macro_lefs [list $platform_dir/lef/fakeram_256x128.lef $platform_dir/lef/fakeram7_128x64.lef]
set bank_master fakeram_256x128         ;# 16.72 x 84 um, pins on one long edge
set bank_analysis_power 12.0e-3         ;# W, two 256 x 64 banks' accesses

# FLOORPLAN

# The four banks stand upright in one row in the columns of cpr_top's north
# row, so the tables and the lane array keep their places.
set bank_rows 1

# POWER GRID

# With the core straps stopped at the 2 um keep-outs, the VSS rail just above
# the bank row (0.03 um outside its keep-out) and the one above phase table 0
# (0.004 um outside) got no via up along the banks and the table, and carried
# 29 and 17 mV in the early drop estimate. Stopped 0.1 um nearer the macros,
# the straps reach both.
set macro_grid_halo 1.9                 ;# um

# PINS

# West ports keep cpr_top's order in the strips below and above the bank
# row, on M4 and M6. The other edges copy cpr_top's pins.
set horizontal_pin_layers {M4 M6}
set pin_placement [file join [file dirname [info script]] pins.tcl]
set pin_place_edges {east south}
set west_pin_split 81                   ;# west ports in the south strip, counted from the south

# In the block's corners the chip's router also meets the north and south
# edges. The west pins keep 1 um (about 20 M4 tracks) from both edges, counted
# to the pin shape, to leave the corners to the chip. The floorplan check
# holds the level to it.
set west_pin_corner_clearance 1.0       ;# um

# PLACEMENT

# The keep-outs leave 11,190.7 um2 of rows, 45.7% filled at the floorplan.
# With the lane array's blockage at that average (46%), the cells take 63.2%
# of the 7,959 um2 of sites that global placement may fill, and 65.3% after
# its timing repair (+3.2% of area). The target leaves two points over that.
set placement_density 0.67

# ROUTING

# The register file and the fabric's read-data wires share the north strip
# above the gap between the bank pairs (x 46 to 49 um, y 106.6 to 107.2 um),
# and the south row of gcells at x 70 um takes the wires along the die edge.
# With a fifth or a sixth of every layer held back, global routing ends one
# horizontal track short in one of them, and with a tenth in none.
set route_adjustment 0.10

# REVISION B PATCH

# Revision B's function is in this level's netlist, so no patch follows.
set spare_patch_reserve 0
