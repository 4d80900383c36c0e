set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/clock_port.tcl
read_db $::env(RESULTS)/final.odb
set block [ord::get_db_block]

# SCAN SOURCE

# Repair buffers and rebuffers nets after the stitch, with buffers and
# inverter pairs, and may hang a scan input on a net that also drives logic.
# So each scan input is traced back through buffers and inverters to the
# flop output or the scan_in port that drives it.
proc scan_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set drivers [lmap iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set iterm
        }]
        if {[llength $drivers] != 1} break
        set inst [[lindex $drivers 0] getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            return [list flop [$inst getName]]
        }
        if {![string match BUF* $master] && ![string match INV* $master] && ![string match HB* $master]} break
        set net [[$inst findITerm A] getNet]
    }
    error "scan net [$net getName] has no scan source"
}

# LINKS

set next [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set source [scan_source [[$inst findITerm SI] getNet]]
    if {[dict exists $next $source]} {
        error "[lindex $source 1] drives the scan inputs of [dict get $next $source] and [$inst getName]"
    }
    dict set next $source [$inst getName]
}
set flop_count [dict size $next]

# CHAINS

set table [open $::env(VIEWS)/$::env(TOP)_chains.tsv w]
puts $table "chain\tposition\tinstance\tclock"
set listed 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set last [scan_source [[$block findBTerm "scan_out\[$chain\]"] getNet]]
    set stage [list port "scan_in\[$chain\]"]
    set position 0
    while {$stage ne $last} {
        if {![dict exists $next $stage]} {
            error "scan chain $chain stops after [lindex $stage 1]"
        }
        set name [dict get $next $stage]
        set inst [$block findInst $name]
        set clock [clock_port [[$inst findITerm CLK] getNet]]
        puts $table "$chain\t$position\t[string map {\\ {}} $name]\t$clock"
        set stage [list flop $name]
        incr position
        if {$position > $flop_count} {
            error "scan chain $chain does not reach scan_out\[$chain\]"
        }
    }
    incr listed $position
    puts "scan chain $chain: $position flops"
}
close $table
if {$listed != $flop_count} {
    error "$listed of $flop_count scan flops are on a chain"
}
