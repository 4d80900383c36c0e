include = ["signoff/cpr_top_small.limits.toml", "signoff/cpr_top_small.power.toml", "signoff/common.toml",
    "signoff/base_modes.toml"]
design = "designs/cpr_top_small.json"

[files]
synth = "build/synth_rev_b/cpr_top.v"
def = "build/small/pnr/final.def"
gds = "build/small/pnr/final.gds"
