set eco_dir [file join [file dirname [info script]] .. .. eco]
source $eco_dir/../flow/settings.tcl
source $eco_dir/settings.tcl
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set limit $::env(LANE_BUFFER_LIMIT)

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# LANE ARRAY

set bin [expr {round($lane_bin * $micron)}]
set lane_count [dict create]
set lanes 0
foreach inst [$block getInsts] {
    if {![string match $lane_registers [$inst getName]]} continue
    lassign [centre $inst] x y
    dict incr lane_count [list [expr {$x / $bin}] [expr {$y / $bin}]]
    incr lanes
}
if {$lanes == 0} {
    puts "FAIL lane-buffers: no lane registers ($lane_registers) in the layout"
    exit 1
}

# CLOCK TREE BUFFERS INSIDE

set buffers 0
set inside {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $clock_buffers} continue
    set drives_clock 0
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "CLOCK"} {
            set drives_clock 1
        }
    }
    if {!$drives_clock} continue
    incr buffers
    lassign [centre $inst] x y
    set key [list [expr {$x / $bin}] [expr {$y / $bin}]]
    if {[dict exists $lane_count $key] && [dict get $lane_count $key] >= $lane_bin_registers} {
        lappend inside [$inst getName]
    }
}
if {$buffers == 0} {
    puts "FAIL lane-buffers: no clock tree buffers in the layout"
    exit 1
}
foreach name $inside {
    puts "inside: $name"
}
set verdict [expr {[llength $inside] <= $limit ? "PASS" : "FAIL"}]
puts "$verdict lane-buffers: [llength $inside] of $buffers clock tree buffers inside the lane array ($lanes lane registers), at most $limit allowed"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
