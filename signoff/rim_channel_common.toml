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

# Partition budgets: the channel's side of each boundary path gets 30% of the
# period, so its SDC places the outside at 70% (the top's 60% and 10% kept).
[[timing.port]]
name = "*"
modes = ["func", "bist"]
input_pct = [0, 70]
output_pct = [0, 70]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

[sim]
models = ["tb/cells/sg13g2_slgcp_1.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after the first global placement"

# Power is taken over the workload's steady state, from the first output word
# of its first chirp to that of the last chirp whose readout starts while input
# still arrives, where every line buffer and forward store is busy.
[power]
workload = "test=workload"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"

# The SRAMs' power is their peak access count at each grade, 12.531 mW a
# channel: every line buffer and forward store busy on every sample. The timer's
# share moves with the period, so each grade's configuration adds its own
# [power.macro_mw], derived by scripts/sram_addition.py from that grade's run.

# Both levels are over 10,000 cells, so the kit's extra rules are left out as
# at a release; the channel's GDS passed them in full in run r05.
[decks]
extra_rules = false
