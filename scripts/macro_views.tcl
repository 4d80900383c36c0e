set power_groups {internal_power leakage_power power_lut_template dynamic_current leakage_current}
set power_attributes {cell_leakage_power}

proc count_groups {text names} {
    set total 0
    foreach name $names {
        incr total [regexp -all -line "^\\s*$name\\s*\\(" $text]
    }
    return $total
}

lassign $argv out_dir
set sources [lrange $argv 1 end]
if {$out_dir eq "" || ![llength $sources]} {
    puts stderr "usage: tclsh scripts/macro_views.tcl OUT_DIR LIBERTY..."
    exit 2
}
file mkdir $out_dir

foreach source $sources {
    set input [open $source]
    set text [read $input]
    close $input

    # FILTER

    set kept {}
    set depth 0
    set removed 0
    foreach line [split $text "\n"] {
        if {$depth == 0} {
            if {[regexp {^\s*(\w+)\s*\(} $line -> group] && $group in $power_groups} {
                incr removed
            } elseif {[regexp {^\s*(\w+)\s*:} $line -> attribute] && $attribute in $power_attributes} {
                incr removed
                continue
            } else {
                lappend kept $line
                continue
            }
        }
        incr depth [regexp -all {\{} $line]
        incr depth -[regexp -all {\}} $line]
    }
    set view [join $kept "\n"]

    # CHECKS

    # A cut that runs to the end of the file, a file without power groups, or
    # any change to the timing groups means the input was not what we expect.
    set timing_groups {timing cell_rise cell_fall rise_transition fall_transition rise_constraint fall_constraint}
    set problems {}
    if {$depth != 0 || [regexp -all {\{} $text] != [regexp -all {\}} $text]} {
        lappend problems "unbalanced braces"
    }
    if {[count_groups $text cell] != 1} {
        lappend problems "not a single macro"
    }
    if {!$removed} {
        lappend problems "no power group found"
    }
    if {[count_groups $view $power_groups] || [regexp -line {^\s*cell_leakage_power\s*:} $view]} {
        lappend problems "power data left over"
    }
    if {[count_groups $view $timing_groups] != [count_groups $text $timing_groups]} {
        lappend problems "timing groups changed"
    }
    if {[llength $problems]} {
        puts stderr "macro_views: $source: [join $problems {; }]"
        exit 1
    }

    set target [file join $out_dir [file tail $source]]
    set output [open $target w]
    puts -nonewline $output $view
    close $output
    puts "$target: $removed power groups and attributes removed"
}
