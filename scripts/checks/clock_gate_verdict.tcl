set run_list [lindex $argv 0]
set gates {regs_clk comb_clk lanes_clk bist_clk}

proc fail {text} {
    puts "FAIL clock-gates: $text"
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

# READ EVERY RUN

foreach gate $gates {
    set edges($gate) 0
    set idle_edges($gate) 0
    set idle_cycles($gate) 0
    set idle_runs($gate) {}
}
set tests {}
set findings {}
foreach row $rows {
    lassign [split $row \t] test status log
    lappend tests $test
    if {![file isfile $log]} {
        fail "no log of the $test run"
    }
    set handle [open $log]
    set lines [split [string trimright [read $handle] \n] \n]
    close $handle

    # The bench's own verdict comes before the counts, which the wrapper
    # prints as the run ends.
    set bench_lines {}
    set counted {}
    foreach line $lines {
        if {[regexp {^GATE (\S+) (\d+) (\d+) (\d+) (\S+)$} $line -> gate count idle_count cycles first]} {
            if {$gate ni $gates} {
                fail "unknown gate $gate in the $test run"
            }
            lappend counted $gate
            incr edges($gate) $count
            incr idle_cycles($gate) $cycles
            if {$idle_count > 0} {
                incr idle_edges($gate) $idle_count
                lappend idle_runs($gate) "$idle_count in $test from $first ns"
            }
        } else {
            lappend bench_lines $line
        }
        if {[regexp {^(ERROR|Error|FATAL|BENCH FAIL)} $line]} {
            fail "the $test run failed: [regsub -all {\s+} $line { }]"
        }
    }
    if {$status != 0} {
        set first [lsearch -inline -regexp $lines {(?i)\merror\M}]
        fail "the $test run ended with status $status ($first)"
    }
    if {[lindex $bench_lines end] ne "BENCH PASS"} {
        fail "the $test run did not end in BENCH PASS (see $log)"
    }
    foreach gate $gates {
        if {$gate ni $counted} {
            fail "no count for $gate in the $test run"
        }
    }
}

# A gate that never opens out of reset, or a unit that is never idle, leaves
# the check without an answer.
foreach gate $gates {
    if {$idle_edges($gate) > 0} {
        lappend findings "$gate toggled $idle_edges($gate) times while its unit was idle\
            ([join $idle_runs($gate) {, }])"
    }
    if {$edges($gate) == 0} {
        lappend findings "$gate never toggled out of reset"
    }
    if {$idle_cycles($gate) == 0} {
        lappend findings "the unit of $gate was never idle"
    }
}

# VERDICT

if {[llength $findings] > 0} {
    fail [join $findings "; "]
}
set figures {}
foreach gate $gates {
    lappend figures "$gate $edges($gate) edges, $idle_cycles($gate) idle cycles"
}
puts "PASS clock-gates: no edge while idle in [join $tests {, }] ([join $figures {; }])"
