include = ["signoff/rim_channel_long.limits.toml", "signoff/rim_channel_common.toml"]
design = "designs/rim_channel_long.json"

[files]
synth = "build/rim_channel_long/synth.v"
def = "build/rim_channel_long/final.def"
gds = "build/rim_channel_long/final.gds"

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
sdc = ["constraints/rim_channel/func.sdc"]
vars = { RIM_GRADE = "115" }

[[mode]]
name = "shift"
sdc = ["constraints/rim_channel/shift.sdc"]
vars = { RIM_GRADE = "115" }

[[mode]]
name = "bist"
sdc = ["constraints/rim_channel/bist.sdc"]
vars = { RIM_GRADE = "115" }
