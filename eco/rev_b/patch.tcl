set rev_b_dir [file dirname [info script]]
set flow_dir $rev_b_dir/../../flow
source $flow_dir/settings.tcl
source $rev_b_dir/settings.tcl
set corners {slow fast}
set design $::env(REV_B_START)
source $flow_dir/load.tcl
set results $::env(REV_B_RESULTS)
set reports $results/reports
file mkdir $reports
set micron [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {double($value) / $::micron}]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc find_one {pattern} {
    set found [lmap inst [$::block getInsts] {
        if {![string match $pattern [string map {\\ {}} [$inst getName]]]} continue
        set inst
    }]
    if {[llength $found] != 1} {
        error "expected one instance for $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

proc centroid {pattern} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [$::block getInsts] {
        if {![string match $pattern [string map {\\ {}} [$inst getName]]]} continue
        lassign [centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {$count == 0} {
        error "no instance matches $pattern"
    }
    return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

# EXISTING NETS

# The address bits come from the fabric's request registers, whose scan flops
# give only QN, so each net here is the complement of its address bit.
set address_complement [dict create]
foreach bit {2 3 4 5 6 7 8 9 10 11} {
    set flop [find_one "u_ahb.req_addr_q\\\[$bit\\\]*"]
    dict set address_complement $bit [[$flop findITerm QN] getNet]
}

# The read-data register loads through its clock gate, so its D pin carries
# the read multiplexer's bit straight.
set read_flops [dict create]
set read_data [dict create]
foreach bit $patched_bits {
    set flop [find_one "u_regs.rsp_rdata_q\\\[$bit\\\]*"]
    dict set read_flops $bit $flop
    dict set read_data $bit [[$flop findITerm D] getNet]
}

# The stream's port buffers stay the ports' only loads and drivers, so the
# stall taps the nets on their inner side.
set ready_port_net [[$block findBTerm m_res_tready] getNet]
set ready_net ""
foreach iterm [$ready_port_net getITerms] {
    if {[$iterm isInputSignal]} {
        set ready_net [[[$iterm getInst] findITerm Y] getNet]
    }
}
set valid_driver ""
foreach iterm [[[$block findBTerm m_res_tvalid] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
        set valid_driver [$iterm getInst]
    }
}
# A repeater after the port buffer drives the ready net across the result
# unit, and takes the new branch with less delay than the port buffer.
foreach iterm [$ready_net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set ready_net [[[$iterm getInst] findITerm Y] getNet]
        break
    }
}
if {$ready_net eq "" || $valid_driver eq ""} {
    error "no port buffer found on m_res_tready or m_res_tvalid"
}
set valid_net [[$valid_driver findITerm A] getNet]

# SPARE CELLS

set spares {}
set cluster_cells {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_[0-9]+_} [$inst getName]]} continue
    lappend cluster_cells $inst
    if {[regexp {^spare_[0-9]+_[0-9]+$} [$inst getName]]} {
        lappend spares $inst
    }
}
set used [dict create]

# Some AO21 and OA21 spares reach their B pin, which stays on the cluster's
# tie cell, only from the M2 track that their A2 pin needs, and the router
# leaves end-of-line faults between the two (runs rev-b-2 and rev-b-3), so
# these are never taken.
set unusable {spare_19_18 spare_20_6 spare_18_7}

# take MASTER X Y gives the nearest spare of that master not yet used.
proc take {master x y} {
    set best ""
    set best_distance 0
    foreach inst $::spares {
        if {[dict exists $::used [$inst getName]] || [$inst getName] in $::unusable} continue
        if {[[$inst getMaster] getName] ne $master} continue
        lassign [centre $inst] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no spare $master left"
    }
    dict set ::used [$best getName] $master
    return $best
}

# connect INST PIN NET moves a pin of a spare onto a net, off its tie.
set changed_nets [dict create]
# The spare gates keep dont_touch, which is lifted only while a pin moves.
proc connect {inst pin net} {
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::changed_nets [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::changed_nets [$net getName] 1
    $inst setDoNotTouch $held
}

proc new_net {name} {
    set net [odb::dbNet_create $::block "rev_b_$name"]
    dict set ::changed_nets [$net getName] 1
    return $net
}

proc tie_net {inst master} {
    set cluster [lindex [split [$inst getName] _] 1]
    foreach candidate $::cluster_cells {
        if {[lindex [split [$candidate getName] _] 1] ne $cluster} continue
        if {[[$candidate getMaster] getName] ne $master} continue
        set iterm [lindex [lmap term [$candidate getITerms] {
            if {![$term isOutputSignal]} continue
            set term
        }] 0]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $::block "[$candidate getName]_out"]
            connect $candidate [[$iterm getMTerm] getName] $net
        }
        dict set ::changed_nets [$net getName] 1
        return $net
    }
    error "cluster $cluster has no $master"
}

# The place of a net's driver, a pin of a cell or a port.
proc driver_place {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [centre [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        return [list $x $y]
    }
    error "net [$net getName] has no driver"
}

# gate MASTER NAME PLACE {PIN NET ...} takes the spare nearest PLACE, drives a
# new net from its output and moves its inputs onto the given nets. With
# PLACE "inputs" the spare is taken nearest its inputs' drivers, so that the
# existing nets gain short branches only.
proc gate {master name place inputs} {
    if {$place eq "inputs"} {
        set xs {}
        set ys {}
        foreach {pin net} $inputs {
            if {$net in {low high}} continue
            lassign [driver_place $net] x y
            lappend xs $x
            lappend ys $y
        }
        set place [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
            [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
    lassign $place x y
    set inst [take $master $x $y]
    foreach {pin net} $inputs {
        if {$net eq "low"} {
            set net [tie_net $inst $::tie_low]
        } elseif {$net eq "high"} {
            set net [tie_net $inst $::tie_high]
        }
        connect $inst $pin $net
    }
    set output [new_net $name]
    connect $inst Y $output
    lappend ::patch_cells [list $name [$inst getName] $master]
    return $output
}

set patch_cells {}

# ADDRESS DECODE

# The request registers' QN nets lie on the slowest paths into the read data,
# and a new branch on them costs those paths tens of picoseconds. Each address
# bit is therefore taken after the inverter or buffer that already follows
# its register, and turned to its true polarity where needed.
proc source_net {iterm} {
    set inst [$iterm getInst]
    foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
            return [$term getNet]
        }
    }
}

proc true_bit {bit} {
    set complement [dict get $::address_complement $bit]
    set buffered ""
    foreach iterm [$complement getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[string match INV* [$master getName]]} {
            return [[[$iterm getInst] findITerm Y] getNet]
        }
        if {[string match BUF* [$master getName]]} {
            set buffered [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    if {$buffered eq ""} {
        set buffered $complement
    }
    return [gate $::inv address_$bit inputs [list A $buffered]]
}

set address [dict create]
foreach bit {2 3 4 5 6 7 8 9 10 11} {
    dict set address $bit [true_bit $bit]
}

# is_id is word 0 and is_status word 2 of the register map, so bits 4 to 11
# are 0 in both. They are paired with their nearest neighbours along x.
set high_bits [lsort -integer -index 1 [lmap bit {4 5 6 7 8 9 10 11} {
    list $bit [lindex [driver_place [dict get $address $bit]] 0]
}]]
set none_pairs {}
foreach {first second} $high_bits {
    set a [lindex $first 0]
    set b [lindex $second 0]
    lappend none_pairs [gate $nor2 none_${a}_$b inputs [list A [dict get $address $a] B [dict get $address $b]]]
}
lassign $none_pairs none_0 none_1 none_2 none_3
set some_low [gate $nand2 some_low inputs [list A $none_0 B $none_1]]
set some_high [gate $nand2 some_high inputs [list A $none_2 B $none_3]]
set high_zero [gate $nor2 high_zero inputs [list A $some_low B $some_high]]
set low_zero [gate $nor2 low_zero inputs [list A [dict get $address 2] B [dict get $address 3]]]
set is_id [gate $ao21 is_id inputs [list A1 $high_zero A2 $low_zero B low]]
set not_3 [gate $inv not_3 inputs [list A [dict get $address 3]]]
set word_2 [gate $nor2 word_2 inputs [list A $not_3 B [dict get $address 2]]]
set is_status [gate $ao21 is_status inputs [list A1 $high_zero A2 $word_2 B low]]

# STALL REGISTER

# The spare flop nearest the result unit samples a waiting beat. Its QN
# crosses to the read data through spare buffers and is turned back to the
# stall's polarity beside the register.
lassign [centroid u_result.*] sx sy
set stall_flop [take $flop_master $sx $sy]
set flop_place [centre $stall_flop]
lassign $flop_place fx fy

# m_res_tready has no minimum input delay, so its leg gets spare buffers for
# hold at the fast corner.
# The first of them stands by the repeater, so that the ready net, which
# also counts taken beats into RESULTS, gains only a short branch.
set ready $ready_net
for {set stage 1} {$stage <= $ready_delay_buffers} {incr stage} {
    set place [expr {$stage == 1 ? "inputs" : $flop_place}]
    set ready [gate $delay_buffer ready_delay_$stage $place [list A $ready]]
}
set not_valid [gate $inv not_valid $flop_place [list A $valid_net]]
set stall_next [gate $nor2 stall_next $flop_place [list A $not_valid B $ready]]
connect $stall_flop D $stall_next
set stall_complement [[$stall_flop findITerm QN] getNet]
dict set changed_nets [$stall_complement getName] 1
lappend patch_cells [list stall_register [$stall_flop getName] $flop_master]

lassign [centre [dict get $read_flops 6]] rx ry
set length [expr {abs($fx - $rx) + abs($fy - $ry)}]
set stages [expr {max(0, int(ceil(double($length) / ($buffer_span * $micron))) - 1)}]
set signal $stall_complement
for {set stage 1} {$stage <= $stages} {incr stage} {
    set x [expr {round($fx + ($rx - $fx) * double($stage) / ($stages + 1))}]
    set y [expr {round($fy + ($ry - $fy) * double($stage) / ($stages + 1))}]
    set signal [gate $buffer "stall_leg_$stage" [list $x $y] [list A $signal]]
}
set stall [gate $inv stall [list $rx $ry] [list A $signal]]

# READ DATA

# Each patched bit goes in ahead of the register, so the word it loads on the
# access cycle holds still while the acknowledge crosses to hclk. The read
# multiplexer's bit arrives late and keeps its own driver on the wire to the
# register, where a single spare meets it. Bit 8 takes the complement that its
# last inverter already has, where it has one.
proc inverter_input {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        if {[string match INV* [[[$iterm getInst] getMaster] getName]]} {
            return [source_net $iterm]
        }
    }
    return ""
}

set patched [dict create]
set place_8 [centre [dict get $read_flops 8]]
set inverse_8 [inverter_input [dict get $read_data 8]]
if {$inverse_8 ne ""} {
    dict set patched 8 [gate $nor2 read_8 $place_8 [list A $inverse_8 B $is_id]]
} else {
    set not_id [gate $inv not_id inputs [list A $is_id]]
    dict set patched 8 [gate $ao21 read_8 $place_8 [list A1 [dict get $read_data 8] A2 $not_id B low]]
}
dict set patched 9 [gate $oa21 read_9 [centre [dict get $read_flops 9]] \
    [list A1 $is_id A2 [dict get $read_data 9] B high]]
dict set patched 6 [gate $ao21 read_6 [centre [dict get $read_flops 6]] \
    [list A1 $is_status A2 $stall B [dict get $read_data 6]]]
foreach bit $patched_bits {
    set flop [dict get $read_flops $bit]
    set pin [$flop findITerm D]
    dict set changed_nets [[$pin getNet] getName] 1
    $pin disconnect
    $pin connect [dict get $patched $bit]
}

# OLD WIRES

# Every net whose pins changed loses its wiring, and only these are routed.
set unloaded {}
set routed [open $results/patch_nets.txt w]
foreach name [lsort [dict keys $changed_nets]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "changed net $name is gone"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }

    # A net left with its driver alone, an inverter whose input the patch
    # took instead, keeps no wire.
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        lappend unloaded $name
        continue
    }
    puts $routed $name
}
close $routed

# REPORT

set report [open $reports/patch.txt w]
puts $report "function\tspare\tmaster\tx_um\ty_um"
foreach entry $patch_cells {
    lassign $entry function name master
    lassign [centre [$block findInst $name]] x y
    puts $report [format "%s\t%s\t%s\t%.2f\t%.2f" $function $name $master [um $x] [um $y]]
}
puts $report [format "stall_leg_um %.1f" [um $length]]
puts $report "stall_leg_buffers $stages"
puts $report "spares_used [dict size $used]"
puts $report "nets_changed [dict size $changed_nets]"
puts $report "nets_unloaded [llength $unloaded] $unloaded"
close $report

write_def $results/patched.def
puts "Patch: [dict size $used] spares, [dict size $changed_nets] nets to route"
