proc fail {text} {
    puts "FAIL spares: $text"
    exit 1
}

proc origin {inst} {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        fail "[string map {\\ {}} [$inst getName]] is not placed"
    }
    return [$inst getLocation]
}

foreach name {LAYOUT_DB SPARES_REPORT} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
        fail "no file at $name=[expr {[info exists ::env($name)] ? $::env($name) : {(unset)}}]"
    }
}
if {[catch {source [file join [file dirname [info script]] .. .. flow settings.tcl]} message]} {
    fail "the flow settings did not load: $message"
}
if {![info exists spare_reach] || ![string is double -strict $spare_reach]} {
    fail "no spare_reach in the flow settings"
}

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
if {[info exists ::env(LAYOUT_CASE)]} {
    source $::env(LAYOUT_CASE)
}

# CLUSTERS OF THE RUN

set file [open $::env(SPARES_REPORT)]
set report [read $file]
close $file
if {![regexp -line {^clusters (\d+) } $report -> report_count]} {
    fail "no clusters line in $::env(SPARES_REPORT)"
}
if {![regexp -line {^farthest_register_um ([0-9.]+)$} $report -> placed_farthest]} {
    fail "no farthest_register_um line in $::env(SPARES_REPORT)"
}
set report_clusters [lsort -integer [lmap {line number} [regexp -all -line -inline {^spare_(\d+)\t} $report] {set number}]]
if {[llength $report_clusters] != $report_count} {
    fail "$::env(SPARES_REPORT) lists [llength $report_clusters] clusters but counts $report_count"
}

# REGISTERS AND SPARE CELLS

set registers {}
set spare_cells {}
set clusters [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name]} {
        if {![regexp {^spare_(\d+)_} $name -> cluster]} {
            fail "$name has no cluster number"
        }
        lassign [origin $inst] x y
        lappend spare_cells $x $y $cluster
        dict incr clusters $cluster
        continue
    }
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] || [string match DFF* $master]} {
        lappend registers $inst
    }
}
if {[llength $spare_cells] == 0} {
    fail "no spare cell in the layout"
}
if {[llength $registers] == 0} {
    fail "no register in the layout"
}
set layout_clusters [lsort -integer [dict keys $clusters]]
puts "[llength $registers] registers, [expr {[llength $spare_cells] / 3}] spare cells in [llength $layout_clusters] clusters"

# NEAREST CLUSTER

# Distances run between cell origins, as the flow measured them at global
# placement, so the two figures compare.
set farthest -1
foreach inst $registers {
    lassign [origin $inst] x y
    set best -1
    foreach {spare_x spare_y cluster} $spare_cells {
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$best < 0 || $distance < $best} {
            set best $distance
            set best_cluster $cluster
        }
    }
    if {$best > $farthest} {
        set farthest $best
        set farthest_register $inst
        set farthest_cluster $best_cluster
    }
}

set name [string map {\\ {}} [$farthest_register getName]]
lassign [$farthest_register getLocation] x y
set farthest_um [expr {double($farthest) / $micron}]
puts [format "farthest register: %s (%s) at %.2f %.2f um, %.2f um from spare_%d" $name \
    [[$farthest_register getMaster] getName] [expr {double($x) / $micron}] [expr {double($y) / $micron}] \
    $farthest_um $farthest_cluster]
puts "farthest register at global placement: $placed_farthest um ($::env(SPARES_REPORT))"

# VERDICT

set findings {}
if {$farthest > round($spare_reach * $micron)} {
    lappend findings [format "farthest register %s is %.2f um from a spare cell, over the reach of %.2f um" \
        $name $farthest_um $spare_reach]
}
if {$layout_clusters ne $report_clusters} {
    set missing [lmap number $report_clusters {
        if {$number in $layout_clusters} continue
        string cat spare_$number
    }]
    set unknown [lmap number $layout_clusters {
        if {$number in $report_clusters} continue
        string cat spare_$number
    }]
    if {[llength $missing]} {
        puts "clusters missing from the layout: [join $missing]"
    }
    if {[llength $unknown]} {
        puts "clusters not in the report: [join $unknown]"
    }
    lappend findings "[llength $layout_clusters] clusters in the layout, $report_count in $::env(SPARES_REPORT)"
}
if {[llength $findings]} {
    fail [join $findings "; "]
}
puts [format "PASS spares: farthest register %s is %.2f um from a spare cell, reach %.2f um, %d clusters" \
    $name $farthest_um $spare_reach [llength $layout_clusters]]
