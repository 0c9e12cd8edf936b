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

# Both levels are over 10,000 cells, and a release then leaves the kit's extra
# rules out. They run in every sign-off run without --release, and a release
# runs them by make drc-extra on each level's GDS.
[decks]
extra_rules = true
