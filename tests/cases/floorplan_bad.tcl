# SETTINGS OFF TARGET

set die_width 180.000
set signal_layers M2-M8

# A BANK TURNED OVER

set banks [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bank_master} continue
    $inst getName
}]]
set bank [$block findInst [lindex $banks 2]]
$bank setPlacementStatus PLACED
$bank setOrient R0

# A TABLE OVER THE EAST EDGE

set die [$block getDieArea]
set table [lindex [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $table_master} continue
    set inst
}] 0]
$table setPlacementStatus PLACED
$table setLocation [expr {[$die xMax] - 5000}] [lindex [$table getLocation] 1]

# A WEST PORT ON THE EAST EDGE

place_pin -pin_name s_est_tvalid -layer M4 -location [list [expr {[$die xMax] / 1000.0}] 50.0] -pin_size {0.1 0.024}

# A CELL IN A KEEP-OUT

set box [$bank getBBox]
set flop [lindex [lmap inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set inst
}] 0]
$flop setLocation [expr {[$box xMin] - 1000}] [expr {[$box yMin] + 5400}]

# A BROKEN CHAIN

[$flop findITerm SI] disconnect
