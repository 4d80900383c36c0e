lassign $argv chain_file netlist broken

# A FLOP LEFT OUT OF CHAIN 3

# The SI pin of the flop at position 401 is moved onto the net that feeds
# position 400, so the chain runs one stage short and loses an inversion.
set chain 3
set position 401

set handle [open $chain_file]
foreach line [split [read $handle] \n] {
    lassign [split $line \t] entry_chain entry_position instance
    if {$entry_chain eq $chain} {
        set flops($entry_position) $instance
    }
}
close $handle

set handle [open $netlist]
set text [read $handle]
close $handle

proc si_pin {text instance} {
    set start [string first "\\$instance " $text]
    if {$start < 0} {
        error "$instance is not in the netlist"
    }
    set end [string first ";" $text $start]
    if {![regexp -indices -start $start {\.SI\(([^)]*)\)} $text whole net] || [lindex $whole 1] > $end} {
        error "$instance has no SI pin"
    }
    return [list $net [string range $text {*}$net]]
}

lassign [si_pin $text $flops([expr {$position - 1}])] range feed
lassign [si_pin $text $flops($position)] range
set text [string replace $text {*}$range $feed]

set handle [open $broken w]
puts -nonewline $handle $text
close $handle
puts "chain $chain: $flops($position) now takes SI from $feed"
