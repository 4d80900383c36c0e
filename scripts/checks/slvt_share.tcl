set limit_pct 32.0

proc fail {text} {
    puts "FAIL slvt: $text"
    exit 1
}

if {![info exists ::env(LAYOUT_DB)] || ![file isfile $::env(LAYOUT_DB)]} {
    fail "no layout database at [expr {[info exists ::env(LAYOUT_DB)] ? $::env(LAYOUT_DB) : {(unset)}}]"
}
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
if {[info exists ::env(LAYOUT_CASE)]} {
    source $::env(LAYOUT_CASE)
}

# COUNT BY FLAVOUR

# Taps, fillers and decaps carry no logic and are left out, as are the
# macros. Every other standard cell counts, tie cells included.
set physical {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
array set count {R 0 L 0 SL 0}
set left_out 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type eq "BLOCK"} continue
    if {$type in $physical || [string match ENDCAP* $type]} {
        incr left_out
        continue
    }
    if {![string match CORE* $type] || ![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
        fail "[$inst getName] is a [$master getName] of class $type, which has no known flavour"
    }
    incr count($flavour)
}

set cells [expr {$count(R) + $count(L) + $count(SL)}]
if {$cells == 0} {
    fail "the layout holds no standard cells"
}
set share [expr {100.0 * $count(SL) / $cells}]
puts [format "RVT %d, LVT %d, SLVT %d logic cells, and %d taps, fillers and decaps left out" \
    $count(R) $count(L) $count(SL) $left_out]
if {$share > $limit_pct} {
    fail [format "SLVT is %.1f%% of %d logic cells, limit %.0f%%" $share $cells $limit_pct]
}
puts [format "PASS slvt: SLVT is %.1f%% of %d logic cells, limit %.0f%%" $share $cells $limit_pct]
