run,commit,stage,lanes,cells,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,core_area_um2,ir_drop_pct,record
synth-16,pre-6a67b8a,synthesis,16,27084,-37.2,,,,,,,sizing.rst
synth-20,pre-6a67b8a,synthesis,20,29984,-32.8,,,,,,,sizing.rst
synth-20-mul2,6a67b8a,synthesis,20,30834,-41.7,,,,,,,sizing.rst
place-1,1fe2408,placement,20,32723,27.2,0.0,-10.9,,,20212,2.03,place-1.rst
signoff-1,pre-86a4bfa,signoff,20,34371,26.5,0.0,10.0,0,0,20219,1.58,signoff-1.rst
signoff-2,86a4bfa,signoff,20,31026,-1590,,-4.7,0,0,20219,,signoff-2.rst
signoff-3,1953037,signoff PASS,20,31017,26.5,0.0,10.0,0,0,20219,1.58,signoff-3.rst
eco-1,49caf7e,ECO trial (sign-off but bench),20,31017,20.4,0.0,5.8,0,0,20219,1.42,eco-1.rst
signoff-4,426dbec,signoff PASS,20,31017,26.5,0.0,10.0,0,0,20219,1.58,signoff-4.rst
eco-2,426dbec,ECO signoff PASS,20,31017,20.9,0.0,9.7,0,0,20219,1.42,eco-2.rst
spares-1,a57ca7f,signoff (drc and lvs read a stale GDS),20,31017,24.2,0.0,8.9,0,,20219,1.73,spares-1.rst
signoff-5,1970ff7,signoff PASS,20,31017,19.2,0.0,10.3,0,0,20219,1.59,signoff-5.rst
eco-3,e6e9ebf,ECO signoff PASS,20,31017,15.2,0.0,5.5,0,0,20219,1.41,eco-3.rst
rev-b-1,889988f,revision B signoff PASS,20,30982,14.5,0.0,5.5,0,0,20219,1.41,rev-b-1.rst
record-1.1,889988f,signoff PASS at three levels (worst of them),20,31017,14.5,0.0,5.5,0,0,20219,1.59,record-1.1.rst
release-1.1,2ebd941,release signoff PASS at three levels (worst of them),20,31017,14.5,0.0,5.5,0,0,20219,1.59,release-1.1.rst
released-1,23b0d64,signoff PASS at three released levels (worst of them),20,31017,14.5,0.0,5.5,0,0,20219,1.59,released-1.rst
fast-1,pre-df23b0e,trial at 800 ps: routed and timed by sign-off,20,31648,19.8,0.0,9.6,0,0,20219,,fast-1.rst
fast-1-route,pre-b873f88,global route after repair stopped,20,32186,,,,1,,20219,,fast-1.rst
fast-2,b873f88,signoff PASS,20,32186,22.2,0.0,10.8,0,0,20219,1.93,fast-2.rst
release-1.2,ff150f8,release signoff PASS at four levels (worst of them),20,32186,14.5,0.0,5.5,0,0,20219,1.93,release-1.2.rst
released-2,84a44e3,released-file check of release 1.2: 11 of 11 files,,,,,,,,,,released-2.rst
small-1,pre-38830e5,signoff: all passed but record,20,30982,19.4,0.0,8.0,0,0,18117,2.02,small-1.rst
small-2,38830e5,signoff PASS,20,30982,23.6,0.0,10.2,0,0,18117,1.78,small-2.rst
release-1.3,0c1c485,release signoff PASS at five levels (worst of them),20,30982,14.5,0.0,5.5,0,0,,1.93,release-1.3.rst
power-1,pre-7f1107c,power breakdown of cpr_top and revision B (release 1.3 build),20,31017,19.2,0.0,10.3,0,0,20219,1.59,power-1.rst
lp-1,pre-2b654b2,signoff: all passed but record (lane pipeline lever; refused by the lane count),20,29499,25.7,0.0,12.8,0,0,20219,1.77,lp-1.rst
released-3,pre-2b654b2,released-file check 13 of 13 after the level's shared-stage changes,,,,,,,,,,released-3.rst
lp-2,pre-2b654b2,signoff PASS (recorded run; the first run failed only record and a stale pending row),20,32325,24.4,0.0,13.1,0,0,20219,1.77,lp-2.rst
release-1.4,6c35b62,release signoff PASS at six levels (worst of them),20,32325,14.5,0.0,5.5,0,0,,1.93,release-1.4.rst
lp-lanes,6c35b62,synthesis of lane 7 with one input changed at a time (cause: the reduction's isolation),20,32334,,,,,,,,lp-lanes.rst
wide-1,pre-1fe783c,signoff FAIL on mutants only (25 of 30) and record; every layout check passed,20,30693,23.4,0.0,7.1,0,0,20219,1.56,wide-1.rst
wide-2,1fe783c,signoff FAIL on mutants only (25 of 30; recorded run; the miss stands in signoff/pending),20,30693,23.4,0.0,7.1,0,0,20219,1.56,wide-2.rst
release-1.5,69e4e29,release signoff PASS at six levels and FAIL at cpr_top_wide on mutants only (25 of 30); released files 16 of 16,20,30693,14.5,0.0,5.5,0,0,,1.93,release-1.5.rst
bench-1,9ecbd62,function checks of all seven levels with the BIST fault walk (mutants 28 of 30 at six levels and 26 of 30 at cpr_top_wide; coverage unchanged),20,,,,,,,,,bench-1.rst
wide-3,b8fc6da,signoff PASS (recorded run; west pins 1 um from the corners; mutants 26 of 30),20,30693,19.9,0.0,7.0,0,0,20219,1.38,wide-3.rst
release-1.6,396ec35,release signoff PASS at all seven levels; released files 16 of 16; 17 proofs,20,30693,14.5,0.0,5.5,0,0,,1.93,release-1.6.rst
fast-3,637095f,placement with cpr_top's pins against the grade's own pins (the flow's setup +28.8 and +22.7 ps),20,35030,28.8,0.0,,,,20219,,fast-3.rst
fast-4-trial,pre-fb785b8,signoff FAIL on the hold goal only (+9.95 ps at FF with a hold margin of 11.5 ps),20,32186,32.1,0.0,9.95,0,0,20219,1.92,fast-4.rst
fast-4,fb785b8,signoff PASS (recorded run; all 246 pins at cpr_top's places),20,32186,33.6,0.0,11.5,0,0,20219,1.92,fast-4.rst
wide-4,00f1f08,proofs of the control survivors 100 and 105 (19 proofs); function checks with mutants 26 of 30 and 16 of 20 as before,20,,,,,,,,,wide-4.rst
release-1.7,8199460,release signoff PASS at all seven levels with rebuilt views at six tapeouts; released files 19 of 19; 19 proofs (a first run of 2727dad failed rebuilt at cpr_top_lp on a stale chain table),20,,14.5,0.0,5.5,0,0,,1.92,release-1.7.rst
fast-5,7204779+trial,placement with the writer's port registers guided toward the estimate pins (not kept; input +24.7 ps and output -132.7 ps),20,34854,22.2,0.0,-10.6,,,,,fast-5.rst
release-1.8,59a2d19,release signoff PASS at all seven levels with rebuilt views at six tapeouts (chain tables traced from the final databases); released files 19 of 19; 19 proofs,20,,14.5,0.0,5.5,0,0,,1.92,release-1.8.rst
order-1,1ae0668,order of service on RTL: every peer ranged in turn in nine orders of 48 to 200 searches (the rule of 849f4f0 left 9 of 16 peers unranged in the order F0 to F15 then R0 to R15),20,,,,,,,,,order-1.rst
layout-1.9,37ad501,relayout of all seven levels with the new sequencer; recording runs of every check but the function checks; route reserve 0.15/0.10/0.15 at wide/small/lp; lp clock tree at 110 ps; fast straps at 1.9 um; ECO two buffers a bin,20,30832,26.2,0.0,9.7,0,0,20219,1.66,layout-1.9.rst
rev-b-2,13b62e9,revision B's metal patch on the release 1.9 ECO: spare_19_18 never taken after three violations at its pins,20,,,,,,0,,,rev-b-2.rst
release-1.9,6df2bba,release signoff PASS at all seven levels with rebuilt views at six tapeouts; released files 19 of 19 (all new); 19 proofs; every figure equal to the recording runs,20,30832,26.2,0.0,9.7,0,0,20219,1.66,release-1.9.rst
order-2,451f2f5,order of service on RTL: release 1.9's rule left peers out of up to 65 results with passing and silent peers; oldest pending first (16f2d2a) failed the far-exchange and lost-peer cases; least recently combined first passes every part at six levels,20,,,,,,,,,order-2.rst
layout-1.10,4dd7057,relayout of all seven levels with the new sequencer; recording runs of every check but the function checks; a tenth held back in global routing; 120 ps reserve on revision B's patched bits; lp tree leaves spanning 150 um; lp logic power 13.625 mW against 13.55 (miss),20,30697,32.7,0.0,9.2,0,0,20219,1.74,layout-1.10.rst
release-1.10,4dd7057,release run: SIGNOFF PASS at six levels and FAIL at cpr_top_lp on logic power only (13.625 mW against 13.55); the ECO's lane-buffers check fails (15 against 7) at cpr_top_eco and cpr_top_rev_b; released files 19 of 19 (all new); 19 proofs; every figure equal to the recording runs,20,30697,32.7,0.0,9.2,0,0,20219,1.74,release-1.10.rst
layout-1.11,8f89eb7,ECO clock stage that moves no clock buffer into the lane array (6 of 285 left against at most 7; trials left 8 and 3 with 1.62% drop); power-recovery level's counter and queue clock gates (13.249 mW of logic power against 13.55); recording runs of the ECO and revision B and the power-recovery level without the function checks; the ECO's own VDD drop target missed (10.92 against 10.47 mV),20,30697,21.1,0.0,4.9,0,0,20219,1.56,layout-1.11.rst
release-1.11,8f89eb7,release run: SIGNOFF PASS at all seven levels with every project check passing (6 of 285 clock buffers in the lane array after the ECO; lp logic power 13.249 mW against 13.55); released files 19 of 19 (7 new); 21 proofs; every figure equal to the recording runs; 118 minutes,20,30697,32.7,0.0,9.2,0,0,20219,1.74,release-1.11.rst
