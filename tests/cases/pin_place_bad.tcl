# ONE WEST PIN MOVED BY A TRACK

# s_est_tvalid moves up by one M4 track onto the free track above it, on the
# same layer and with the same size, so only its place differs.
set box [lindex [[lindex [[$block findBTerm s_est_tvalid] getBPins] 0] getBoxes] 0]
set layer [$box getTechLayer]
set pitch [$layer getPitch]
place_pin -pin_name s_est_tvalid -layer [$layer getName] \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {(([$box yMin] + [$box yMax]) / 2.0 + $pitch) / $micron}]] \
    -pin_size [list [expr {double([$box dx]) / $micron}] [expr {double([$box dy]) / $micron}]]
