include = ["signoff/cpr_top_eco.limits.toml", "signoff/cpr_top.power.toml", "signoff/common.toml", "signoff/base_modes.toml",
    "signoff/cpr_top_eco.frozen.toml"]
design = "design.json"

[files]
synth = "build/synth/cpr_top.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# ECO TARGETS

# The worst static drop of both rails at least 8% under that of the cpr_top
# layout it starts from (1.74% in release 1.10). The count of clock buffers
# left in the lane array is held by the project's own check on this layout.
[[goal]]
figure = "ir_drop_pct"
max = 1.59

# HAND-OFF VIEWS

# The views written from this layout before the run equal the committed ones.
[[rebuilt]]
committed = "handoff/rev_a/*.lef"
built = "build/handoff/rev_a/*.lef"

[[rebuilt]]
committed = "handoff/rev_a/*.lib"
built = "build/handoff/rev_a/*.lib"

[[rebuilt]]
committed = "handoff/rev_a/*.sdc"
built = "build/handoff/rev_a/*.sdc"

[[rebuilt]]
committed = "handoff/rev_a/*.tsv"
built = "build/handoff/rev_a/*.tsv"
