source flow/rim_top/setup.tcl

rim_open_top_corners placed
rim_read_optimization_mode
set_routing_layers -signal $rim_min_layer-$rim_max_layer
estimate_parasitics -placement

# PARTITION INSERTION DELAY
# The tree builder balances each partition's clock pin against the insertion
# delay in its timing view. The delay grows with the slew at the pin.
set channel_view [file join $rim_channel_out rim_channel_slow.lib]
rim_figure channel_insertion_ns [format %.3f [rim_insertion_delay $channel_view clk_core 0.0]]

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

# PARTITION CLOCK TAPS
# Each partition's clock pin is aimed at the hub registers' mean arrival less
# the channel's insertion delay at the pin's slew, so that the channel's
# registers arrive with the hub's. The pin farthest off goes first, since a
# long wire from its tap moves the others, and each pass starts from the last
# one's arrivals and slews.
for {set pass 1} {$pass <= 3} {incr pass} {
    set hub_mean [rim_register_mean clk_core]
    set misses {}
    foreach {key master pattern orient} $rim_channels {
        set pin [get_pins $key/clk_core]
        set target [expr {$hub_mean - [rim_insertion_delay $channel_view clk_core [get_property $pin slew_max_rise]]}]
        lappend misses [list $key/clk_core $target [expr {abs([get_property $pin arrival_max_rise] - $target)}]]
    }
    set targets [dict create]
    foreach miss [lsort -real -decreasing -index 2 $misses] {
        dict set targets {*}[lrange $miss 0 1]
    }
    foreach line [rim_retap_clock_pins clk_core $targets $rim_cts_cluster_size \
            $rim_partition_wire_delay $rim_partition_tap_cost] {
        puts "PARTITION CLOCK pass $pass: $line"
    }
    estimate_parasitics -placement
}
rim_keep_clock_taps [dict keys $targets]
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
# Arrival at each partition's clock pin plus the channel's insertion delay at
# its slew, against the mean arrival at the hub's own registers.
set hub_mean [rim_register_mean clk_core]
rim_figure hub_clk_core_mean_ns [format %.3f $hub_mean]
foreach {key master pattern orient} $rim_channels {
    set pin [get_pins $key/clk_core]
    set arrival [get_property $pin arrival_max_rise]
    set insertion [rim_insertion_delay $channel_view clk_core [get_property $pin slew_max_rise]]
    rim_figure ${key}_clk_core_ns [format "%.3f pin, %.3f with insertion, %+.3f against the hub" \
        $arrival [expr {$arrival + $insertion}] [expr {$arrival + $insertion - $hub_mean}]]
}

rim_report_placement cts
rim_save cts
rim_save_def cts
