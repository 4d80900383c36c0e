include = ["signoff/cpr_top.limits.toml", "signoff/cpr_top.power.toml", "signoff/common.toml", "signoff/base_modes.toml"]
design = "design.json"

[files]
synth = "build/synth/cpr_top.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"
