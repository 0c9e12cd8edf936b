include = ["signoff/rim_channel_125.limits.toml", "signoff/rim_channel_common.toml"]
design = "designs/rim_channel_125.json"

[files]
synth = "build/rim_channel/synth.v"
def = "build/rim_channel/final.def"
gds = "build/rim_channel/final.gds"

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

# The peak has every line buffer and forward store busy on every sample: two
# writes and two reads of a line buffer and one of each of a forward store per
# 20 ns, 2.141 mW a line buffer and 3.054 mW a store from the slow Liberty
# energies, 12.531 mW a channel. The timer counts less, because it takes MEN,
# WEN and REN as independent and the workload writes back only its marked
# samples. Each macro gets the rest, the count less the timer's mean share of
# its type at 125 MHz (0.6070 and 2.5669 mW in the release 3.0 layouts), from
# scripts/sram_addition.py on build/signoff/rim_channel_125/power/instances.tsv.
[power.macro_mw]
RM_IHPSG13_2P_512x32_c2_bm_bist = 1.534
RM_IHPSG13_1P_512x64_c2_bm_bist = 0.487
