include = ["signoff/rim_top_long.limits.toml", "signoff/rim_top_common.toml"]
design = "designs/rim_top_long.json"

[files]
synth = "build/rim_top_long/synth.v"
def = "build/rim_top_long/final.def"
gds = "build/rim_top_long/final.gds"

# The partition counts with its own sign-off run, for its layout checks and its
# power at the top's workload.
[[macro]]
name = "rim_channel_long"
lef = "build/rim_channel_long/rim_channel_long.lef"
gds = "build/rim_channel_long/final.gds"
report = "build/signoff/rim_channel_long/report.json"
lib = { slow = "build/rim_channel_long/rim_channel_long_slow.lib", typical = "build/rim_channel_long/rim_channel_long_typ.lib", fast = "build/rim_channel_long/rim_channel_long_fast.lib" }

# The 1024-word models wrap the kit's core models as the 512-word ones do, with
# the fault package first in both lists.
[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
model = ["tb/sram/sram_fault_pkg.sv", "tb/sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.sv",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = ["tb/sram/sram_fault_pkg.sv", "tb/sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.sv",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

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
