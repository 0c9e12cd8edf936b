source flow/rim_channel/setup.tcl

rim_open_corners placed {slow fast}
rim_read_optimization_mode
set_routing_layers -signal $rim_min_layer-$rim_max_layer

# PORT BUFFERS
# Sign-off wants a buffer between every switching port and the logic. Placement
# repair left some ports on register pins, so every port gets one here.
buffer_ports -inputs -outputs
detailed_placement
estimate_parasitics -placement

# CLOCK GATES
rim_figure clock_gates_centred [rim_center_clock_gates]
detailed_placement
estimate_parasitics -placement

# CLOCK TREE
# IHP's Liberty allows a fanout of 8, clock nets included, so leaf clusters
# hold eight sinks at most.
set macro_pins [rim_detach_macro_clocks clk_core]
clock_tree_synthesis \
    -sink_clustering_size $rim_cts_cluster_size \
    -sink_clustering_max_diameter $rim_cts_cluster_diameter \
    -buf_list $rim_cts_buffers \
    {*}[rim_tool_cts_options $rim_cts_max_skew]

# PORT BUDGETS AGAINST THE TREE
set ::clock_tree_built 1
rim_read_optimization_mode
estimate_parasitics -placement

# MACRO CLOCKS
# The SRAMs' clock pins sat out the build. Each macro now takes a buffer of its
# own, fed from a tree net that reaches it ahead of every read register of the
# macro, so that the read path from DOUT keeps its whole cycle.
set macro_clocks [rim_hang_macro_clocks $macro_pins clk_core $rim_cts_cluster_size \
    $rim_macro_clock_lead_cost $rim_macro_clock_margin $rim_macro_clock_window $rim_macro_clock_buffer]
detailed_placement
estimate_parasitics -placement
set channel [open [file join $rim_out clock_macros.txt] w]
puts $channel [join [rim_check_macro_clocks $macro_clocks] \n]
close $channel
report_clock_latency -clock clk_core -digits 3 > [file join $rim_out cts_latency.rpt]
report_clock_skew -clock clk_core -digits 3 >> [file join $rim_out cts_latency.rpt]

# REPAIR
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $rim_hold_margin
detailed_placement

# POWER RECOVERY
# With setup met, cells with slack are sized down and repair buffers taken out,
# spending the slack, and setup is then repaired back to a margin that covers
# the loss from placement to routed wires.
set kept [rim_recovery_exclusions]
rim_figure recovery_kept_cells [llength $kept]
foreach inst $kept {
    $inst setDoNotTouch 1
}
repair_timing -recover_power 100
foreach inst $kept {
    $inst setDoNotTouch 0
}
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $rim_recovery_margin
repair_timing -hold -hold_margin $rim_hold_margin
detailed_placement
check_placement -verbose
global_connect

# FIGURES
rim_report_placement cts
rim_figure cts_setup_wns [format %.3f [sta::worst_slack -max]]
rim_figure cts_setup_tns [format %.3f [sta::total_negative_slack -max]]
rim_figure cts_hold_wns [format %.3f [sta::worst_slack -min]]

rim_save cts
rim_save_def cts
