include = ["signoff/rim_top.limits.toml", "signoff/rim_top_common.toml"]
design = "design.json"

[files]
synth = "build/rim_top/synth.v"
def = "build/rim_top/final.def"
gds = "build/rim_top/final.gds"
