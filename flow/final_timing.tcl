# TIMING ON EXTRACTED WIRES

# The port budgets follow the mean clock arrival on the extracted wires.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)

set summary [open $reports/final.txt w]
foreach {corner check} {slow max fast min} {
    set scene [sta::find_scene $corner]
    set side [expr {$check eq "max" ? "setup" : "hold"}]
    puts $summary [format "%s_wns_ps %.1f" $side [expr {1e12 * [sta::worst_slack_scene $scene $check]}]]
    puts $summary [format "%s_tns_ps %.1f" $side [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $check]}]]
}
close $summary
foreach corner $corners {
    report_clock_latency -scenes $corner > $reports/final_latency_$corner.txt
}
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} > $reports/final_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 > $reports/final_hold.txt
