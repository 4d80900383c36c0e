include = ["signoff/cpr_top_fast.limits.toml", "signoff/cpr_top.power.toml", "signoff/common.toml",
    "signoff/fast_modes.toml"]
design = "designs/cpr_top_fast.json"

[files]
synth = "build/fast/synth/cpr_top.v"
def = "build/fast/pnr/final.def"
gds = "build/fast/pnr/final.gds"
