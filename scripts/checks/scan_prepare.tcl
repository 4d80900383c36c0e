lassign $argv chain_file netlist out_dir

proc fail {text} {
    puts "FAIL scan: $text"
    exit 1
}

foreach file [list $chain_file $netlist] {
    if {![file isfile $file]} {
        fail "$file is missing"
    }
}

# CHAIN LENGTHS

# Positions must run from 0 without a gap on every chain, or the order that
# the layout wrote is not the one it stitched.
set handle [open $chain_file]
set lines [split [string trimright [read $handle] \n] \n]
close $handle
if {[lindex $lines 0] ne "chain\tposition\tinstance\tclock"} {
    fail "$chain_file has no chain table header"
}
set lengths [dict create]
set number 1
foreach line [lrange $lines 1 end] {
    incr number
    set fields [split $line \t]
    lassign $fields chain position instance clock
    if {[llength $fields] != 4 || ![string is digit -strict $chain] || ![string is digit -strict $position]
            || $instance eq "" || $clock ni {clk hclk}} {
        fail "line $number of $chain_file is not understood: $line"
    }
    set length [expr {[dict exists $lengths $chain] ? [dict get $lengths $chain] : 0}]
    if {$position != $length} {
        fail "chain $chain jumps to position $position at line $number"
    }
    dict set lengths $chain [expr {$length + 1}]
}
if {[lsort -integer [dict keys $lengths]] ne {0 1 2 3 4 5 6 7}} {
    fail "the chain table holds chains [lsort -integer [dict keys $lengths]], not 0 to 7"
}

file mkdir $out_dir
set handle [open $out_dir/plusargs w]
dict for {chain length} $lengths {
    puts $handle "+chain$chain=$length"
}
close $handle

# NETLIST COPY

# The kit ships behavioural models of its RVT cells only. The LVT and SLVT
# cells have the same functions, so the copy names the RVT twin of each.
set handle [open $netlist]
set text [read $handle]
close $handle
set renamed [regsub -all {_ASAP7_75t_S?L\M} $text _ASAP7_75t_R text]
set handle [open $out_dir/netlist.v w]
puts -nonewline $handle $text
close $handle

puts "[dict size $lengths] chains, [tcl::mathop::+ {*}[dict values $lengths]] flops, $renamed cells renamed to RVT"
