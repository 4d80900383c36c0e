# CLOCK OF EACH FLOP

source $flow_dir/clock_port.tcl

set core_flops {}
set fabric_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {$port eq $core_clock} {
        lappend core_flops [list $inst $x $y]
    } elseif {$port eq $fabric_clock} {
        lappend fabric_flops [list $inst $x $y]
    } else {
        error "scan flop [$inst getName] is clocked from '$port'"
    }
}

# ORDER BY LOCATION

# Each chain runs north through the west half of its band and back south
# through the east half, so it starts and ends near the south edge.
proc serpentine {flops} {
    set by_x [lsort -integer -index 1 $flops]
    set half [expr {[llength $by_x] / 2}]
    set up [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
    return [lmap flop [concat $up $down] {lindex $flop 0}]
}

# The core bands are taken west to east, and band k goes to the core chain
# whose scan_in pin is k-th from the west.
set by_pin {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {$chain == $fabric_chain} continue
    lassign [[$block findBTerm "scan_in\[$chain\]"] getFirstPinLocation] found x y
    lappend by_pin [list $chain $x]
}
set by_pin [lsort -integer -index 1 $by_pin]
set core_flops [lsort -integer -index 1 $core_flops]
set band [expr {int(ceil(double([llength $core_flops]) / [llength $by_pin]))}]
set chains [dict create $fabric_chain [serpentine $fabric_flops]]
set first 0
foreach entry $by_pin {
    dict set chains [lindex $entry 0] [serpentine [lrange $core_flops $first [expr {$first + $band - 1}]]]
    incr first $band
}

# No chain may end on the first stage of a synchroniser, whose output is not
# settled for the scan output. Such a flop swaps places with the nearest one
# before it that is not.
dict for {chain flops} $chains {
    set last [expr {[llength $flops] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![string match $sync_first_stage [[lindex $flops $index] getName]]} break
    }
    if {$index < 0} {
        error "scan chain $chain holds only synchroniser first stages"
    }
    if {$index != $last} {
        set flop [lindex $flops $index]
        lset flops $index [lindex $flops $last]
        lset flops $last $flop
        dict set chains $chain $flops
    }
}

# STITCH

# SDFH has only QN, so every stage inverts the shifted data. A buffer drives
# each scan_out port, and the cell that held the port low in the netlist goes.
set buffer_master [[ord::get_db] findMaster $scan_driver]
set chain_file [open $results/scan_chains.tsv w]
puts $chain_file "chain\tposition\tinstance\tclock"
dict for {chain flops} [lsort -stride 2 -integer -index 0 $chains] {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }

    set clock [expr {$chain == $fabric_chain ? $fabric_clock : $core_clock}]
    set position 0
    foreach flop $flops {
        [$flop findITerm SI] connect $net
        set output [$flop findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$flop getName]_scan"]
            $output connect $net
        }
        puts $chain_file "$chain\t$position\t[string map {\\ {}} [$flop getName]]\t$clock"
        incr position
    }

    set old [$scan_out getNet]
    if {$old ne "NULL"} {
        $scan_out disconnect
        set loads [lmap iterm [$old getITerms] {
            if {[$iterm isOutputSignal]} continue
            set iterm
        }]
        if {[llength $loads] == 0} {
            foreach iterm [$old getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $old
        }
    }
    set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    $scan_out connect $port_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    lassign [$scan_out getFirstPinLocation] found x y
    $buffer setLocation $x [expr {$y + round($row_height * [$block getDbUnitsPerMicron])}]
    $buffer setPlacementStatus PLACED
    puts "Scan chain $chain: [llength $flops] flops on $clock"
}
close $chain_file
global_connect
