# SPARE CELLS WEST OF 60 UM REMOVED

set west_edge [expr {round(60.0 * [$block getDbUnitsPerMicron])}]
set removed 0

# The flow marks the spare cells but the flops dont-touch, and the database
# refuses to destroy such a cell until the mark is cleared.
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getBBox] xMax] > $west_edge} continue
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
}
puts "removed $removed spare cells west of 60 um"
