# WEST STRIPS

# The bank row faces the west edge over most of its height, so the west
# ports enter in the strip below the row and the strip above it, each
# between the core edge and the row's keep-out.
set row_bottom [expr {double([[$block getCoreArea] yMax]) / $micron}]
set row_top 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bank_master} continue
    set box [$inst getBBox]
    set row_bottom [expr {min($row_bottom, double([$box yMin]) / $micron)}]
    set row_top [expr {max($row_top, double([$box yMax]) / $micron)}]
}
set core_bottom [expr {double([[$block getCoreArea] yMin]) / $micron}]
set core_top [expr {double([[$block getCoreArea] yMax]) / $micron}]

# The strips stop short of the corners by the clearance, counted to the edge
# of the widest pin shape.
set half_width [tcl::mathfunc::max {*}[lmap name $horizontal_pin_layers {
    expr {[[[[ord::get_db] getTech] findLayer $name] getWidth] / 2.0 / $micron}
}]]
set south_low [expr {$core_bottom + $west_pin_corner_clearance + $half_width}]
set north_high [expr {$core_top - $west_pin_corner_clearance - $half_width}]

# WEST ORDER

# The west ports keep cpr_top's order from south to north. The first
# west_pin_split of them take the south strip and the rest the north one,
# each group spread evenly over the free M4 and M6 tracks of its strip.
set reference [reference_pins $order_layout]
set keyed [lmap port $west_ports {
    set name [get_full_name $port]
    if {![dict exists $reference $name]} {
        error "$name has no pin in $order_layout"
    }
    list $port [lindex [dict get $reference $name] 1]
}]
set ordered [lmap pair [lsort -integer -index 1 $keyed] {lindex $pair 0}]
if {$west_pin_split < 1 || $west_pin_split >= [llength $ordered]} {
    error "west_pin_split of $west_pin_split leaves a strip without ports"
}

# M6 pins take the length of cpr_top's M4 pins, as in the derivative.
lassign [dict get $reference [get_full_name [lindex $ordered 0]]] x y layer left bottom right top
set pin_lengths {}
foreach layer $horizontal_pin_layers {
    dict set pin_lengths $layer [expr {$right - $left}]
}

place_in_order [lrange $ordered 0 [expr {$west_pin_split - 1}]] 1 \
    $south_low [expr {$row_bottom - $halo}] $horizontal_pin_layers
place_in_order [lrange $ordered $west_pin_split end] 1 \
    [expr {$row_top + $halo}] $north_high $horizontal_pin_layers

# EAST AND SOUTH

# The result ports and the test ports take cpr_top's layer, place and size.
set copied [reference_pins $place_layout]
foreach port [concat $east_ports $south_ports] {
    set name [get_full_name $port]
    if {![dict exists $copied $name]} {
        error "$name has no pin in $place_layout"
    }
    lassign [dict get $copied $name] x y layer left bottom right top
    set location [list [expr {$x + ($left + $right) / 2.0}] [expr {$y + ($bottom + $top) / 2.0}]]
    place_pin -pin_name $name -layer $layer -location [lmap value $location {expr {$value / $micron}}] \
        -pin_size [list [expr {double($right - $left) / $micron}] [expr {double($top - $bottom) / $micron}]]
}
