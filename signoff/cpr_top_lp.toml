include = ["signoff/cpr_top_lp.limits.toml", "signoff/cpr_top.power.toml", "signoff/common.toml",
    "signoff/base_modes.toml"]
design = "designs/cpr_top_lp.json"

[files]
synth = "build/lp/synth/cpr_top.v"
def = "build/lp/pnr/final.def"
gds = "build/lp/pnr/final.gds"
