include = ["signoff/cpr_top_rev_b.limits.toml", "signoff/cpr_top.power.toml", "signoff/common.toml"]
design = "designs/cpr_top_rev_b.json"

[files]
synth = "build/synth_rev_b/cpr_top.v"
def = "build/rev_b/final.def"
gds = "build/rev_b/final.gds"
