include = ["signoff/rim_top.limits.toml", "signoff/rim_top_common.toml"]
name = "rim_top_eco"
design = "build/rim_top_eco/design.json"

[files]
synth = "build/rim_top_eco/synth.v"
def = "build/rim_top_eco/final.def"
gds = "build/rim_top_eco/final.gds"

# RELEASE 2.0 KEPT
# Release 2.1 reconnects spare cells of the routed release 2.0 top in metal
# alone, so every cell, fill included, stays where it was, and the pins keep
# their shapes and order.
[frozen]
start = "build/rim_top/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports"]

# ECO TARGETS
# No cell is added, removed, moved or resized. The rerouted nets are at most
# the 137 of the touched-net list that the edit wrote before the trial route
# of run r11: 61 new, 44 tie nets that lose pins, 9 split (eight read-data
# bits and the scan link), 10 tapped connection points, and one clock, five
# reset, six scan-enable and one test-enable net that gain pins.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 137
