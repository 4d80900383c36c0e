# TWO WEST PORTS SWAPPED

# s_est_tvalid and s_est_tready trade places, each keeping the other's layer
# and size, so only the order along the west edge changes.
set swapped {}
foreach name {s_est_tvalid s_est_tready} {
    set bpin [lindex [[$block findBTerm $name] getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    lappend swapped [list [[$box getTechLayer] getName] \
        [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}] \
        [expr {[$box dx] / 1000.0}] [expr {[$box dy] / 1000.0}]]
}
foreach name {s_est_tready s_est_tvalid} place $swapped {
    lassign $place layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
}
