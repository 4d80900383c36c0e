# SLVT TWINS FOR TWO FIFTHS OF THE LOGIC CELLS

set logic [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set inst
}]
set wanted [expr {[llength $logic] * 2 / 5}]
set swapped 0
foreach inst $logic {
    if {$swapped >= $wanted} break
    set master [$inst getMaster]
    if {![regsub {_ASAP7_75t_(R|L)$} [$master getName] _ASAP7_75t_SL twin_name]} continue
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
    }
}
puts "$swapped cells swapped to SLVT"
