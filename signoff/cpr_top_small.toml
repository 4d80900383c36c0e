include = ["signoff/cpr_top_small.limits.toml", "signoff/cpr_top_small.power.toml", "signoff/common.toml",
    "signoff/base_modes.toml"]
design = "designs/cpr_top_small.json"

[files]
synth = "build/synth_rev_b/cpr_top.v"
def = "build/small/pnr/final.def"
gds = "build/small/pnr/final.gds"

# HAND-OFF VIEWS

# The views written from this layout before the run equal the committed ones.
[[rebuilt]]
committed = "handoff/small/*.lef"
built = "build/handoff/small/*.lef"

[[rebuilt]]
committed = "handoff/small/*.lib"
built = "build/handoff/small/*.lib"

[[rebuilt]]
committed = "handoff/small/*.sdc"
built = "build/handoff/small/*.sdc"

[[rebuilt]]
committed = "handoff/small/*.tsv"
built = "build/handoff/small/*.tsv"
