# Usage: tclsh eco/hotspots.tcl VDD.voltage.csv VSS.voltage.csv OUT.tsv
source [file join [file dirname [info script]] settings.tcl]
lassign $argv vdd_file vss_file out_file
if {$out_file eq ""} {
    puts stderr "usage: hotspots.tcl VDD.voltage.csv VSS.voltage.csv OUT.tsv"
    exit 2
}

# DROP PER TILE

# A supply pin's line ends in layer, x, y and voltage. Instance names hold
# no comma, and any other line stops the script.
set out [open $out_file w]
foreach net {VDD VSS} file [list $vdd_file $vss_file] {
    set handle [open $file]
    gets $handle header
    if {![string match "Instance,Terminal,Layer,X location,Y location,Voltage" $header]} {
        error "$file does not start with the voltage header"
    }
    set worst [dict create]
    set points [dict create]
    set count 0
    while {[gets $handle line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] != 6} {
            error "unreadable line in $file: $line"
        }
        lassign $fields inst terminal layer x y volts
        if {![string is double -strict $x] || ![string is double -strict $y] || ![string is double -strict $volts]} {
            error "unreadable line in $file: $line"
        }
        set drop [expr {$net eq "VDD" ? $supply_volts - $volts : $volts}]
        set key [list [expr {int(floor($x / $hot_tile))}] [expr {int(floor($y / $hot_tile))}]]
        if {![dict exists $worst $key] || $drop > [dict get $worst $key]} {
            dict set worst $key $drop
        }
        dict lappend points $key [list $drop $x $y $inst]
        incr count
    }
    close $handle
    if {$count == 0} {
        error "$file has no supply pins"
    }

    # TILES TREATED

    set peak [tcl::mathfunc::max {*}[dict values $worst]]
    set treated 0
    foreach {key drop} [lsort -stride 2 -index 1 -real -decreasing $worst] {
        if {$drop < $hot_fraction * $peak} break
        lassign $key column row
        set x0 [expr {$column * $hot_tile}]
        set y0 [expr {$row * $hot_tile}]
        puts $out [format "tile %s %.1f %.1f %.1f %.1f %.2f" $net $x0 $y0 [expr {$x0 + $hot_tile}] [expr {$y0 + $hot_tile}] [expr {1000 * $drop}]]
        foreach point [lrange [lsort -index 0 -real -decreasing [dict get $points $key]] 0 [expr {$hot_points - 1}]] {
            lassign $point drop x y inst
            puts $out [format "pin %s %.4f %.4f %.2f %s" $net $x $y [expr {1000 * $drop}] $inst]
        }
        incr treated
    }
    puts [format "%s: worst drop %.2f mV, %d tiles at %.0f%% of it or more" $net [expr {1000 * $peak}] $treated [expr {100 * $hot_fraction}]]
}
close $out
