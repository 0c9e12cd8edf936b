include = ["signoff/rim_top_125.limits.toml", "signoff/rim_top_common.toml"]
design = "designs/rim_top_125.json"

[[mode]]
name = "func"
sdc = ["constraints/rim_top/func.sdc"]
vars = { RIM_GRADE = "125" }

[[mode]]
name = "shift"
sdc = ["constraints/rim_top/shift.sdc"]
vars = { RIM_GRADE = "125" }

[[mode]]
name = "bist"
sdc = ["constraints/rim_top/bist.sdc"]
vars = { RIM_GRADE = "125" }
