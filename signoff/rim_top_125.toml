include = ["signoff/rim_top_125.limits.toml", "signoff/rim_top_common.toml"]
design = "designs/rim_top_125.json"

[files]
synth = "build/rim_top/synth.v"
def = "build/rim_top/final.def"
gds = "build/rim_top/final.gds"

# The channel counts with its own sign-off run at the same grade, for its
# layout checks and its power at that grade's workload.
[[macro]]
name = "rim_channel"
lef = "build/rim_channel/rim_channel.lef"
gds = "build/rim_channel/final.gds"
report = "build/signoff/rim_channel_125/report.json"
lib = { slow = "build/rim_channel/rim_channel_slow.lib", typical = "build/rim_channel/rim_channel_typ.lib", fast = "build/rim_channel/rim_channel_fast.lib" }

# The SRAM models wrap the kit's core models and let the bench place a stuck
# bit through sram_fault_pkg. Both lists start with the package, because the
# models and the bench use it. The sign-off takes a file named twice only
# once, so the package is compiled before either model.
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/sram/sram_fault_pkg.sv", "tb/sram/RM_IHPSG13_2P_512x32_c2_bm_bist.sv",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/sram/sram_fault_pkg.sv", "tb/sram/RM_IHPSG13_1P_512x64_c2_bm_bist.sv",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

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
