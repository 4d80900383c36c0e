set run_list [lindex $argv 0]

proc fail {text} {
    puts "FAIL reset-start: $text"
    exit 1
}

if {![file isfile $run_list]} {
    fail "no list of runs ($run_list)"
}
set handle [open $run_list]
set rows [split [string trimright [read $handle] \n] \n]
close $handle
if {[llength $rows] == 0} {
    fail "no run was made"
}

proc start_text {start} {
    switch -glob -- $start {
        seed-* { return "from random seed [string range $start 5 end]" }
        ones { return "from all ones" }
        x { return "from X" }
    }
    return "from an unknown start $start"
}

# The first line that tells why a run failed, with the line after it when
# that one carries the time and scope.
proc first_problem {lines} {
    for {set index 0} {$index < [llength $lines]} {incr index} {
        set line [lindex $lines $index]
        if {[regexp {^(ERROR|Error|FATAL|BENCH FAIL)} $line]} {
            set next [lindex $lines [expr {$index + 1}]]
            if {[regexp {^\s+\S} $next]} {
                append line " [string trim $next]"
            }
            return [regsub -all {\s+} $line " "]
        }
    }
    return ""
}

# JUDGE EACH RUN

set tests {}
set seeds {}
set kinds {}
set failed {}
set failed_runs 0
set starts [dict create]
foreach row $rows {
    lassign [split $row \t] test start status log
    if {$test ni $tests} {
        lappend tests $test
    }
    if {[string match seed-* $start] && [string range $start 5 end] ni $seeds} {
        lappend seeds [string range $start 5 end]
    } elseif {$start eq "ones" && "all ones" ni $kinds} {
        lappend kinds "all ones"
    } elseif {$start eq "x" && "X" ni $kinds} {
        lappend kinds X
    }
    set name "$test [start_text $start]"
    if {![file isfile $log]} {
        lappend failed "$name: no log"
        incr failed_runs
        continue
    }
    set handle [open $log]
    set lines [split [string trimright [read $handle] \n] \n]
    close $handle

    set problem [first_problem $lines]
    if {$problem eq "" && $status != 0} {
        set problem "exit status $status"
        set first [lsearch -inline -regexp $lines {(?i)\merror\M}]
        if {$first ne ""} {
            append problem ", $first"
        }
    }
    if {$problem eq "" && [lindex $lines end] ne "BENCH PASS"} {
        set problem "last line is \"[lindex $lines end]\", not BENCH PASS"
    }

    # The start state must be the one asked for, or the run proves nothing.
    set words {}
    foreach line $lines {
        if {[regexp {^START ((?:\S+ ?)+)$} $line -> found]} {
            set words [string tolower $found]
            break
        }
    }
    set start_problem ""
    if {[llength $words] == 0} {
        set start_problem "no start state printed"
    } elseif {$start eq "x" && ![string match *x* $words]} {
        set start_problem "start state $words is not X"
    } elseif {$start eq "ones" && [regexp {[^f ]} $words]} {
        set start_problem "start state $words is not all ones"
    } elseif {[string match seed-* $start] && [regexp {[xz]} $words]} {
        set start_problem "start state $words is not two-state"
    }
    if {$start_problem ne ""} {
        set problem [string trimleft "$problem; $start_problem" "; "]
    }
    if {$problem ne ""} {
        lappend failed "$name: $problem"
        incr failed_runs
    }
    if {[string match seed-* $start] && [llength $words] > 0} {
        dict set starts $test $start $words
    }
}

# Two seeds that give the same state show that the seed did not reach the
# start values.
dict for {test by_seed} $starts {
    set seen [dict create]
    dict for {start words} $by_seed {
        if {[dict exists $seen $words]} {
            lappend failed "$test: seeds [dict get $seen $words] and [string range $start 5 end] give the same start state"
        }
        dict set seen $words [string range $start 5 end]
    }
}

# VERDICT

if {[llength $seeds] > 0} {
    set kinds [linsert $kinds 0 "random seeds [join $seeds {, }]"]
}
set summary "[join $tests {, }] from [join $kinds {; }]"
if {[llength $failed] > 0} {
    foreach item $failed {
        puts "failed: $item"
    }
    if {$failed_runs == 0} {
        fail "the seeds did not change the start state ($summary)"
    }
    fail "$failed_runs of [llength $rows] runs failed ($summary)"
}
puts "PASS reset-start: [llength $rows] runs ($summary)"
