name,figure,value
cpr_top,bench_bist_cycles,2562
cpr_top,bench_cycles,19700
cpr_top,bench_lanes,20
cpr_top,bench_peer_cycles,1664
cpr_top,bench_virus_from_ns,3235
cpr_top,bench_virus_to_ns,17514
cpr_top,cell_area_um2,5419.24
cpr_top,core_area_um2,20218.8
cpr_top,die_area_um2,20218.8
cpr_top,die_aspect,1.5
cpr_top,excepted_endpoints,8430
cpr_top,exceptions,10
cpr_top,hold_slack_ns,0.009219
cpr_top,max_delays_ns,9.889
cpr_top,period_ns,0.889
cpr_top,power_mw,70.34
cpr_top,search_overhead_cycles,25.6
cpr_top,setup_slack_ns,0.032733
cpr_top,synth_cells,30706
cpr_top,timed_endpoints,25857
cpr_top,wire_length_um,269302
cpr_top_eco,bench_bist_cycles,2562
cpr_top_eco,bench_cycles,19700
cpr_top_eco,bench_lanes,20
cpr_top_eco,bench_peer_cycles,1664
cpr_top_eco,bench_virus_from_ns,3235
cpr_top_eco,bench_virus_to_ns,17514
cpr_top_eco,cell_area_um2,5419.47
cpr_top_eco,core_area_um2,20218.8
cpr_top_eco,die_area_um2,20218.8
cpr_top_eco,die_aspect,1.5
cpr_top_eco,excepted_endpoints,8430
cpr_top_eco,exceptions,10
cpr_top_eco,hold_slack_ns,0.004913
cpr_top_eco,max_delays_ns,9.889
cpr_top_eco,period_ns,0.889
cpr_top_eco,power_mw,70.3847
cpr_top_eco,search_overhead_cycles,25.6
cpr_top_eco,setup_slack_ns,0.021073
cpr_top_eco,synth_cells,30706
cpr_top_eco,timed_endpoints,25857
cpr_top_eco,wire_length_um,269824
cpr_top_fast,bench_bist_cycles,2562
cpr_top_fast,bench_cycles,19700
cpr_top_fast,bench_lanes,20
cpr_top_fast,bench_peer_cycles,1664
cpr_top_fast,bench_virus_from_ns,2963
cpr_top_fast,bench_virus_to_ns,15741
cpr_top_fast,cell_area_um2,5542.72
cpr_top_fast,core_area_um2,20218.8
cpr_top_fast,die_area_um2,20218.8
cpr_top_fast,die_aspect,1.5
cpr_top_fast,excepted_endpoints,8434
cpr_top_fast,exceptions,10
cpr_top_fast,hold_slack_ns,0.011941
cpr_top_fast,max_delays_ns,9.8
cpr_top_fast,peer_rate_per_us,0.751202
cpr_top_fast,period_ns,0.8
cpr_top_fast,power_mw,78.8306
cpr_top_fast,search_overhead_cycles,25.6
cpr_top_fast,setup_slack_ns,0.026609
cpr_top_fast,synth_cells,31476
cpr_top_fast,timed_endpoints,25861
cpr_top_fast,wire_length_um,269034
cpr_top_lp,bench_bist_cycles,2562
cpr_top_lp,bench_cycles,19700
cpr_top_lp,bench_lanes,20
cpr_top_lp,bench_peer_cycles,1664
cpr_top_lp,bench_virus_from_ns,3235
cpr_top_lp,bench_virus_to_ns,17514
cpr_top_lp,cell_area_um2,5507.11
cpr_top_lp,core_area_um2,20218.8
cpr_top_lp,die_area_um2,20218.8
cpr_top_lp,die_aspect,1.5
cpr_top_lp,excepted_endpoints,8436
cpr_top_lp,exceptions,10
cpr_top_lp,hold_slack_ns,0.012978
cpr_top_lp,logic_power_mw,13.2485
cpr_top_lp,max_delays_ns,9.889
cpr_top_lp,period_ns,0.889
cpr_top_lp,power_mw,68.3271
cpr_top_lp,search_overhead_cycles,25.6
cpr_top_lp,setup_slack_ns,0.024336
cpr_top_lp,synth_cells,31892
cpr_top_lp,timed_endpoints,25863
cpr_top_lp,wire_length_um,267456
cpr_top_rev_b,bench_bist_cycles,2562
cpr_top_rev_b,bench_cycles,19700
cpr_top_rev_b,bench_lanes,20
cpr_top_rev_b,bench_peer_cycles,1664
cpr_top_rev_b,bench_virus_from_ns,3235
cpr_top_rev_b,bench_virus_to_ns,17514
cpr_top_rev_b,cell_area_um2,5419.47
cpr_top_rev_b,core_area_um2,20218.8
cpr_top_rev_b,die_area_um2,20218.8
cpr_top_rev_b,die_aspect,1.5
cpr_top_rev_b,excepted_endpoints,8432
cpr_top_rev_b,exceptions,10
cpr_top_rev_b,hold_slack_ns,0.004913
cpr_top_rev_b,max_delays_ns,9.889
cpr_top_rev_b,period_ns,0.889
cpr_top_rev_b,power_mw,70.3861
cpr_top_rev_b,search_overhead_cycles,25.6
cpr_top_rev_b,setup_slack_ns,0.021072
cpr_top_rev_b,synth_cells,30922
cpr_top_rev_b,timed_endpoints,25859
cpr_top_rev_b,wire_length_um,270334
cpr_top_small,bench_bist_cycles,2562
cpr_top_small,bench_cycles,19700
cpr_top_small,bench_lanes,20
cpr_top_small,bench_peer_cycles,1664
cpr_top_small,bench_virus_from_ns,3235
cpr_top_small,bench_virus_to_ns,17514
cpr_top_small,cell_area_um2,5424.72
cpr_top_small,core_area_um2,18116.7
cpr_top_small,die_area_um2,18116.7
cpr_top_small,die_aspect,1.50025
cpr_top_small,excepted_endpoints,8432
cpr_top_small,exceptions,10
cpr_top_small,hold_slack_ns,0.010415
cpr_top_small,max_delays_ns,9.889
cpr_top_small,period_ns,0.889
cpr_top_small,power_mw,70.14
cpr_top_small,search_overhead_cycles,25.6
cpr_top_small,setup_slack_ns,0.022255
cpr_top_small,synth_cells,30922
cpr_top_small,timed_endpoints,25851
cpr_top_small,wire_length_um,248456
cpr_top_wide,bench_bist_cycles,2562
cpr_top_wide,bench_cycles,19700
cpr_top_wide,bench_lanes,20
cpr_top_wide,bench_peer_cycles,1664
cpr_top_wide,bench_virus_from_ns,3219
cpr_top_wide,bench_virus_to_ns,17514
cpr_top_wide,cell_area_um2,5638.65
cpr_top_wide,core_area_um2,20218.8
cpr_top_wide,die_area_um2,20218.8
cpr_top_wide,die_aspect,1.5
cpr_top_wide,excepted_endpoints,8426
cpr_top_wide,exceptions,10
cpr_top_wide,hold_slack_ns,0.005453
cpr_top_wide,max_delays_ns,9.889
cpr_top_wide,period_ns,0.889
cpr_top_wide,power_mw,70.3792
cpr_top_wide,search_overhead_cycles,25.6
cpr_top_wide,setup_slack_ns,0.01857
cpr_top_wide,synth_cells,31978
cpr_top_wide,timed_endpoints,27211
cpr_top_wide,wire_length_um,260575
