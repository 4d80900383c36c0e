include = ["signoff/cpr_top_lp.limits.toml", "signoff/cpr_top.power.toml", "signoff/common.toml",
    "signoff/base_modes.toml"]
design = "designs/cpr_top_lp.json"

[files]
synth = "build/lp/synth/cpr_top.v"
def = "build/lp/pnr/final.def"
gds = "build/lp/pnr/final.gds"

# HAND-OFF VIEWS

# The views written from this layout before the run equal the committed ones.
[[rebuilt]]
committed = "handoff/lp/*.lef"
built = "build/handoff/lp/*.lef"

[[rebuilt]]
committed = "handoff/lp/*.lib"
built = "build/handoff/lp/*.lib"

[[rebuilt]]
committed = "handoff/lp/*.sdc"
built = "build/handoff/lp/*.sdc"

[[rebuilt]]
committed = "handoff/lp/*.tsv"
built = "build/handoff/lp/*.tsv"
