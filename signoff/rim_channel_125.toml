include = ["signoff/rim_channel_125.limits.toml", "signoff/rim_channel_common.toml"]
design = "designs/rim_channel_125.json"

[files]
synth = "build/rim_channel/synth.v"
def = "build/rim_channel/final.def"
gds = "build/rim_channel/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rim_channel/func.sdc"]
vars = { RIM_GRADE = "125" }

[[mode]]
name = "shift"
sdc = ["constraints/rim_channel/shift.sdc"]
vars = { RIM_GRADE = "125" }

[[mode]]
name = "bist"
sdc = ["constraints/rim_channel/bist.sdc"]
vars = { RIM_GRADE = "125" }
