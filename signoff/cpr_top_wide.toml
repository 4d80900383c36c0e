include = ["signoff/cpr_top_wide.limits.toml", "signoff/cpr_top.power.toml", "signoff/common.toml",
    "signoff/base_modes.toml"]
design = "designs/cpr_top_wide.json"

[files]
synth = "build/wide/synth/cpr_top.v"
def = "build/wide/pnr/final.def"
gds = "build/wide/pnr/final.gds"

# The wide banks' timing view without its power groups, as for the other macros.
[[macro]]
name = "fakeram_256x128"
lib = { typical = "build/wide/views/fakeram_256x128.lib" }
model = ["models/fakeram_256x128.v"]

# HAND-OFF VIEWS

# The views written from this layout before the run equal the committed ones.
[[rebuilt]]
committed = "handoff/wide/*.lef"
built = "build/handoff/wide/*.lef"

[[rebuilt]]
committed = "handoff/wide/*.lib"
built = "build/handoff/wide/*.lib"

[[rebuilt]]
committed = "handoff/wide/*.sdc"
built = "build/handoff/wide/*.sdc"

[[rebuilt]]
committed = "handoff/wide/*.tsv"
built = "build/handoff/wide/*.tsv"
