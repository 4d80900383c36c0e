set corner $::env(CORNER)
set layout $::env(LAYOUT_DEF)
set result $::env(CLOCK_RESULT)
set clocks {clk hclk}
file delete $result $result.partial

proc fail {text} {
    puts "FAIL clock-tree: $text"
    exit 1
}

if {![file isfile $layout]} {
    fail "no layout at $layout"
}

# KIT AND LAYOUT

source [file join [file dirname [info script]] .. .. flow settings.tcl]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach library [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $library
}
read_def $layout
set block [ord::get_db_block]
if {[info exists ::env(LAYOUT_CASE)]} {
    source $::env(LAYOUT_CASE)
}

utl::teeStringBegin
read_sdc $::env(CLOCK_SDC)
if {[regexp -line {^.*not found.*$} [utl::teeStringEnd] missing]} {
    fail "the constraints name an object that the layout lacks: $missing"
}
set_propagated_clock [all_clocks]

# PARASITICS

# Extracted parasitics count only when they are at least as new as the
# layout, or they may belong to an earlier one.
set spef [file join $::env(SPEF_DIR) [dict get {slow SS typical TT fast FF} $corner].spef]
if {[file isfile $spef] && [file mtime $spef] >= [file mtime $layout]} {
    read_spef $spef
    set source extracted
} elseif {[llength [glob -nocomplain -directory $::env(SPEF_DIR) *.spef]] && ![file isfile $spef]} {
    fail "[file tail $spef] is missing beside the other parasitics in $::env(SPEF_DIR)"
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    set source estimated
}

# ARRIVAL AT EVERY SINK

# The sinks are the clock pins of flip-flops and macros. Skew is taken over
# the late arrivals alone, so that it does not include the derates.
sta::find_timing -full_update
set handle [open $result.partial w]
foreach clock $clocks {
    set sinks [all_registers -clock $clock -clock_pins]
    if {[llength $sinks] == 0} {
        fail "$clock reaches no sink"
    }
    set earliest {}
    set latest {}
    set total 0.0
    set macros 0
    foreach pin $sinks {
        set path NULL
        foreach vertex [$pin vertices] {
            if {$vertex ne "NULL"} {
                set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
            }
        }
        if {$path eq "NULL"} {
            fail "[get_full_name $pin] has no arrival of $clock"
        }
        set arrival [expr {[$path arrival] * 1e12}]
        set total [expr {$total + $arrival}]
        if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
            set earliest [list $arrival [get_full_name $pin]]
        }
        if {$latest eq "" || $arrival > [lindex $latest 0]} {
            set latest [list $arrival [get_full_name $pin]]
        }
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            incr macros
        }
    }
    set mean [expr {$total / [llength $sinks]}]
    puts $handle [join [list $corner $clock [llength $sinks] $macros $source \
        [format %.1f [lindex $earliest 0]] [format %.1f $mean] [format %.1f [lindex $latest 0]] \
        [lindex $earliest 1] [lindex $latest 1]] \t]
    puts [format "%s %s: %d sinks (%d macros), %s parasitics, insertion %.1f to %.1f ps, mean %.1f, skew %.1f ps" \
        $corner $clock [llength $sinks] $macros $source [lindex $earliest 0] [lindex $latest 0] $mean \
        [expr {[lindex $latest 0] - [lindex $earliest 0]}]]
}
close $handle
file rename -force $result.partial $result
