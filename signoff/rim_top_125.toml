include = ["signoff/rim_top_125.limits.toml", "signoff/rim_top_common.toml"]
design = "designs/rim_top_125.json"

# The channel counts with its own sign-off run at the same grade, for its
# layout checks and its power at that grade's workload.
[[macro]]
name = "rim_channel"
lef = "build/rim_channel/rim_channel.lef"
gds = "build/rim_channel/final.gds"
report = "build/signoff/rim_channel_125/report.json"
lib = { slow = "build/rim_channel/rim_channel_slow.lib", typical = "build/rim_channel/rim_channel_typ.lib", fast = "build/rim_channel/rim_channel_fast.lib" }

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
