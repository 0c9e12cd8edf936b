# Release 1.1: the functional ECO of the routed release 1.0 top. It takes the
# released channel's views and the same limits and settings as rim_top.
include = ["signoff/rim_top.limits.toml", "signoff/rim_top_common.toml"]
name = "rim_top_eco"
design = "build/rim_top_eco/design.json"

[files]
synth = "build/rim_top_eco/synth.v"
def = "build/rim_top_eco/final.def"
gds = "build/rim_top_eco/final.gds"

# RELEASE 1.0 KEPT
# The ECO starts from the routed release 1.0 top. The cells listed are the
# part of the read multiplexer of u_reg_port.read_data[7:0] (and one buffer
# that fed it) that drives nothing once the new cone feeds those registers;
# the plan lists them in build/rim_top_eco/patch.rpt.
[frozen]
start = "build/rim_top/final.def"
keep = ["pins", "outline", "ports", "placement"]
except = ["_05152_", "_05168_", "_05169_", "_05171_", "_05174_", "_05176_", "_05177_", "_05178_", "_05179_", "_05182_", "_05183_", "_05184_", "_05185_", "_05186_", "_05187_", "_05188_", "_05190_", "_05191_", "_05192_", "_05193_", "_05194_", "_05195_", "_05196_", "_05200_", "_05201_", "_05202_", "_05203_", "_05204_", "_05205_", "_05206_", "_05207_", "_05208_", "_05211_", "_05215_", "_05216_", "_05217_", "_05218_", "_05220_", "_05221_", "_05222_", "_05223_", "_05224_", "_05227_", "_05228_", "_05229_", "_05230_", "_05232_", "_05233_", "_05234_", "rebuffer108", "rebuffer111"]
reason = "release 1.1 replaces the read multiplexer of read_data[7:0], and these release 1.0 cells of it drive nothing afterwards"

# ECO TARGETS
# From the plan (141 copied gates, 9 flops, 1 clock gate, 51 cells without a
# load): at most twice the planned cells added, repair and fill included, at
# most four rerouted nets per planned cell, no cell moved.
[[goal]]
figure = "cells_added"
max = 302

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 51

[[goal]]
figure = "nets_rerouted"
max = 604
