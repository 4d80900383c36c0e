# ONE EAST PIN MOVED BY A TRACK

# m_res_tvalid moves up by one M4 track, on the same layer and with the same
# size. Its neighbour above lies four tracks higher, so only its place
# differs from cpr_top's, not the order of the east edge.
set box [lindex [[lindex [[$block findBTerm m_res_tvalid] getBPins] 0] getBoxes] 0]
set layer [$box getTechLayer]
set pitch [$layer getPitch]
place_pin -pin_name m_res_tvalid -layer [$layer getName] \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {(([$box yMin] + [$box yMax]) / 2.0 + $pitch) / $micron}]] \
    -pin_size [list [expr {double([$box dx]) / $micron}] [expr {double([$box dy]) / $micron}]]
