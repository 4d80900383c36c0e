# A WEST PORT IN THE SOUTH-WEST CORNER

# The southmost west port goes back to a place inside the corner clearance,
# on M4 at y 0.060 um. It stays the southmost, so the order of the west edge
# holds.
set south ""
set south_y 0
foreach bterm [$block getBTerms] {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {[$box xMin] != 0} continue
    if {$south eq "" || [$box yMin] < $south_y} {
        set south $bterm
        set south_y [$box yMin]
    }
}
set box [lindex [[lindex [$south getBPins] 0] getBoxes] 0]
place_pin -pin_name [$south getName] -layer M4 -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] 0.060] \
    -pin_size {0.084 0.024}
