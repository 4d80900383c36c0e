# TWELVE BUFFERS IN FRONT OF ONE CLK FLOP

source [file join [file dirname [info script]] .. .. flow clock_port.tcl]
foreach flop [$block getInsts] {
    if {[string match SDFH* [[$flop getMaster] getName]] && [clock_port [[$flop findITerm CLK] getNet]] eq "clk"} break
}
set sink [$flop findITerm CLK]
set net [$sink getNet]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
lassign [$flop getLocation] x y
for {set stage 0} {$stage < 12} {incr stage} {
    set buffer [odb::dbInst_create $block $buffer_master late_clock_buffer_$stage]
    set output [odb::dbNet_create $block late_clock_net_$stage]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $output
}
$sink disconnect
$sink connect $net
puts "late sink: [string map {\\ {}} [$flop getName]]/CLK"
