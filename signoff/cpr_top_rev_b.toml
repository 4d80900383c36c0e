include = ["signoff/cpr_top_rev_b.limits.toml", "signoff/cpr_top.power.toml", "signoff/common.toml", "signoff/base_modes.toml",
    "signoff/cpr_top_rev_b.frozen.toml"]
design = "designs/cpr_top_rev_b.json"

[files]
synth = "build/synth_rev_b/cpr_top.v"
def = "build/rev_b/final.def"
gds = "build/rev_b/final.gds"

# REVISION B TARGETS

# The drop goal of the ECO level it starts from. The patch adds 26 gates'
# worth of switching to a grid that it leaves as it is.
[[goal]]
figure = "ir_drop_pct"
max = 1.59

# The setup of cpr_top_eco (+21.1 ps in release 1.11), less what the new
# wiring explains: 3.1 ps on the RESULTS counter path for the new branch on
# the m_res_tready repeater, by the flow's estimate in release 1.1, and 1 ps
# of coupling.
[[goal]]
figure = "setup_slack_ns"
min = 0.0169

# The hold of cpr_top_eco (+4.91 ps in release 1.11), less 1 ps of coupling.
# The new paths are the ready leg into the stall flop, which has two spare
# buffers for hold, and the address decode, a crossing with no hold check.
[[goal]]
figure = "hold_slack_ns"
min = 0.0039

# HAND-OFF VIEWS

# The views written from this layout before the run equal the committed ones.
[[rebuilt]]
committed = "handoff/rev_b/*.lef"
built = "build/handoff/rev_b/*.lef"

[[rebuilt]]
committed = "handoff/rev_b/*.lib"
built = "build/handoff/rev_b/*.lib"

[[rebuilt]]
committed = "handoff/rev_b/*.sdc"
built = "build/handoff/rev_b/*.sdc"

[[rebuilt]]
committed = "handoff/rev_b/*.tsv"
built = "build/handoff/rev_b/*.tsv"
