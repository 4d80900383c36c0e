include = ["signoff/cpr_top_fast.limits.toml", "signoff/cpr_top.power.toml", "signoff/common.toml",
    "signoff/fast_modes.toml"]
design = "designs/cpr_top_fast.json"

[files]
synth = "build/fast/synth/cpr_top.v"
def = "build/fast/pnr/final.def"
gds = "build/fast/pnr/final.gds"

# HAND-OFF VIEWS

# The views written from this layout before the run equal the committed ones.
[[rebuilt]]
committed = "handoff/fast/*.lef"
built = "build/handoff/fast/*.lef"

[[rebuilt]]
committed = "handoff/fast/*.lib"
built = "build/handoff/fast/*.lib"

[[rebuilt]]
committed = "handoff/fast/*.sdc"
built = "build/handoff/fast/*.sdc"

[[rebuilt]]
committed = "handoff/fast/*.tsv"
built = "build/handoff/fast/*.tsv"
