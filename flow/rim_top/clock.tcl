source flow/rim_top/setup.tcl

rim_open_top_corners placed
rim_read_optimization_mode
set_routing_layers -signal $rim_min_layer-$rim_max_layer
estimate_parasitics -placement

# PARTITION INSERTION DELAY
# The tree builder balances each partition's clock pin against the insertion
# delay in its timing view, so the value is read here to show what it balanced.
set channel_view [open [file join $rim_channel_out rim_channel_slow.lib]]
set text [read $channel_view]
close $channel_view
# The first entry of the table is the delay at the sharpest clock edge.
if {![regexp {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\([^)]*\)\s*\{\s*values\("([0-9.]+)} $text -> insertion]} {
    error "the channel's slow view has no max_clock_tree_path"
}
rim_figure channel_insertion_ns $insertion

# CLOCK TREE
# IHP's Liberty allows a fanout of 8, clock nets included, so leaf clusters
# hold eight sinks at most.
clock_tree_synthesis \
    -sink_clustering_size $rim_cts_cluster_size \
    -sink_clustering_max_diameter $rim_cts_cluster_diameter \
    -distance_between_buffers $rim_cts_buffer_distance

# PORT BUDGETS AGAINST THE TREE
set ::clock_tree_built 1
rim_read_optimization_mode
estimate_parasitics -placement

# PARTITION CLOCK BALANCE
# The tree builder can leave one partition's clock pin well ahead of the
# others (0.35 ns for u_ch2 in release 3.0's first layout, which put its
# registers 0.76 ns from the mean arrival of all registers). Such a pin takes
# buffers in series until it arrives with the latest of the others.
set pin_arrivals [dict create]
foreach {key master pattern orient} $rim_channels {
    dict set pin_arrivals $key [get_property [get_pins $key/clk_core] arrival_max_rise]
}
set latest [tcl::mathfunc::max {*}[dict values $pin_arrivals]]
set padding 0
dict for {key arrival} $pin_arrivals {
    incr padding [rim_pad_clock_pin $key/clk_core $latest $rim_partition_clock_tolerance \
        $rim_partition_clock_buffer $rim_partition_clock_max_buffers]
}
rim_figure partition_clock_pad_buffers $padding
detailed_placement
estimate_parasitics -placement
set report [file join $rim_out clock_latency.rpt]
report_clock_latency -digits 3 > $report
report_clock_skew -digits 3 >> $report

# REPAIR
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $rim_hold_margin
detailed_placement
check_placement -verbose
global_connect

# PARTITION CLOCK PINS
# Arrival at each partition's clock pin plus its insertion delay, against the
# mean arrival at the hub's own registers of the same clock.
set hub_sum 0.0
set hub_count 0
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input && is_clock == 1"] {
    set clocks [get_property $pin clocks]
    if {$clocks eq "" || [get_name $clocks] ne "clk_core"} continue
    set hub_sum [expr {$hub_sum + [get_property $pin arrival_max_rise]}]
    incr hub_count
}
set hub_mean [expr {$hub_sum / max($hub_count, 1)}]
rim_figure hub_clk_core_mean_ns [format %.3f $hub_mean]
foreach {key master pattern orient} $rim_channels {
    set arrival [get_property [get_pins $key/clk_core] arrival_max_rise]
    rim_figure ${key}_clk_core_ns [format "%.3f pin, %.3f with insertion" $arrival [expr {$arrival + $insertion}]]
}

rim_report_placement cts
rim_save cts
rim_save_def cts
