# Scan inputs keep their shift budget in the functional modes too: the
# channels' timing views do not see scan_en held low inside them.
[[timing.port]]
name = "scan_in*"
modes = ["func", "bist"]
input_pct = [0, 40]

[sim]
models = ["tb/cells/sg13g2_slgcp_1.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after the first global placement"

# CROSSINGS
# clk_core, clk_adc and clk_reg are mutually asynchronous, so no pair of them
# is listed under related_clocks.
[[crossing]]
scheme = "synchroniser"
from = ["u_capture.write_gray", "u_capture.read_gray", "u_capture.drop_gray"]
reason = "capture FIFO write and read pointers and the drop count are Gray-coded, so one bit moves per step, and each bit passes its own synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_capture.blocked_drop"]
reason = "level flag that rises on a dropped word and stays high until the core domain restarts, so the core sees its rise through a three-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_reg_port.acknowledge", "u_reg_port.answered"]
reason = "four-phase request and acknowledge levels of the register port, and its flag of a request already acknowledged, each through a three-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_capture.g_entry[*].entry_word"]
to = ["u_sequencer.fetched_word"]
reason = "a FIFO word is read only once the synchronized write pointer shows it written, and it stays unchanged until the synchronized read pointer frees it"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_address", "u_reg_port.request_data", "u_reg_port.request_write"]
reason = "the port registers follow the host only while reg_req is high, which the interface holds steady until reg_ack, and the core takes them through a clock gate that the synchronized request opens"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.read_data"]
to = ["u_reg_port.reply_data"]
reason = "held while the acknowledge is high, and taken in the register domain on the synchronized acknowledge"

# RESETS
# In the functional mode each reset pin is asserted asynchronously and released
# through its own domain's synchronizer, and each domain's release flag reaches
# the other domains through synchronizers reset there.
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_adc_n", "rst_reg_n"]
modes = ["func"]
reason = "asynchronous assertion, release through a two-stage synchronizer of the reset's own clock"

[[crossing]]
scheme = "reset"
from = ["u_reset.u_core_reset.u_sync.stage[1]", "u_reset.u_adc_reset.u_sync.stage[1]", "u_reset.u_reg_reset.u_sync.stage[1]"]
modes = ["func"]
reason = "a domain's release flag enters each other domain through a two-stage synchronizer that the receiving domain's reset clears"

# The memory test runs with test_mode low, so its resets take the same
# synchronizers. Scan shift, where test_mode bypasses them, is not searched.
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_adc_n", "rst_reg_n", "u_reset.u_core_reset.u_sync.stage[1]", "u_reset.u_adc_reset.u_sync.stage[1]", "u_reset.u_reg_reset.u_sync.stage[1]"]
modes = ["bist"]
reason = "test_mode is low in the memory test, so every reset is released through the functional synchronizers"

# Power is taken over the workload's steady state, from the first output word
# of its first chirp to that of the last chirp whose readout starts while input
# still arrives, where every line buffer and forward store is busy.
[power]
workload = "test=workload"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"

# Both levels are over 10,000 cells, and a release then leaves the kit's extra
# rules out. They run in every sign-off run without --release, and a release
# runs them by make drc-extra on each level's GDS.
[decks]
extra_rules = true
