# A WEST PORT IN THE SOUTH-WEST CORNER

# hresetn goes back to its place before the clearance, on M4 at y 0.060 um.
# It stays the southmost west port, so the order of the west edge holds.
set box [lindex [[lindex [[$block findBTerm hresetn] getBPins] 0] getBoxes] 0]
place_pin -pin_name hresetn -layer M4 -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] 0.060] \
    -pin_size {0.084 0.024}
