set result_dir [lindex $argv 0]
set corners [lrange $argv 1 end]
set clocks {clk hclk}
set skew_limit_ps {clk 80.0}           ;# hclk has no skew target

proc fail {text} {
    puts "FAIL clock-tree: $text"
    exit 1
}

if {[llength $corners] == 0} {
    fail "no corner given"
}

# READ EVERY CORNER

set worst [dict create]
set misses {}
set sources {}
foreach corner $corners {
    set file [file join $result_dir $corner.tsv]
    if {![file isfile $file]} {
        fail "no result for the $corner corner"
    }
    set handle [open $file]
    set lines [split [string trimright [read $handle] \n] \n]
    close $handle
    set seen {}
    foreach line $lines {
        set fields [split $line \t]
        lassign $fields line_corner clock sinks macros source earliest mean latest first last
        if {[llength $fields] != 10 || $line_corner ne $corner || $clock ni $clocks
                || ![string is integer -strict $sinks] || ![string is double -strict $earliest]
                || ![string is double -strict $mean] || ![string is double -strict $latest]} {
            fail "a line of $file is not understood: $line"
        }
        lappend seen $clock
        dict set sources $source 1
        set skew [expr {$latest - $earliest}]
        puts [format "%-8s %-5s %5d sinks, %2d macros, insertion %7.1f to %7.1f ps, mean %7.1f, skew %7.1f ps, latest %s" \
            $corner $clock $sinks $macros $earliest $latest $mean $skew $last]
        if {![dict exists $worst $clock] || $skew > [lindex [dict get $worst $clock] 0]} {
            dict set worst $clock [list $skew $corner $earliest $latest $last]
        }
        if {[dict exists $skew_limit_ps $clock] && $skew > [dict get $skew_limit_ps $clock]} {
            lappend misses [format "%s %.1f ps at %s" $clock $skew $corner]
        }
    }
    if {[lsort $seen] ne [lsort $clocks]} {
        fail "$file holds clocks ([join $seen]), not [join $clocks]"
    }
}

# VERDICT

set summary [lmap clock $clocks {
    lassign [dict get $worst $clock] skew corner earliest latest last
    format "%s skew %.1f ps at %s (insertion %.0f to %.0f ps, latest %s)" $clock $skew $corner $earliest $latest $last
}]
set parasitics [join [dict keys $sources] " and "]
if {[llength $misses]} {
    fail "[join $misses {, }] over the [dict get $skew_limit_ps clk] ps limit; [join $summary {; }]; $parasitics parasitics"
}
puts "PASS clock-tree: [join $summary {; }]; limit [dict get $skew_limit_ps clk] ps on clk; $parasitics parasitics"
