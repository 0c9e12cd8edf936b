include = ["signoff/rim_top.limits.toml", "signoff/rim_top_common.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/rim_top/func.sdc"]
vars = { RIM_GRADE = "115" }

[[mode]]
name = "shift"
sdc = ["constraints/rim_top/shift.sdc"]
vars = { RIM_GRADE = "115" }

[[mode]]
name = "bist"
sdc = ["constraints/rim_top/bist.sdc"]
vars = { RIM_GRADE = "115" }
