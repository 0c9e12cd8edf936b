source flow/rim_top/setup.tcl

rim_open_top_corners placed
rim_read_optimization_mode
set_routing_layers -signal $rim_min_layer-$rim_max_layer
estimate_parasitics -placement

# PARTITION INSERTION DELAY
# The tree builder balances each partition's clock pin against the insertion
# delay in its timing view. The delay grows with the slew at the pin.
set channel_view [file join $rim_channel_out rim_channel_slow.lib]
set insertion [rim_insertion_delay $channel_view clk_core 0.0]
rim_figure channel_insertion_ns [format %.3f $insertion]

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

# REPAIR
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $rim_hold_margin
detailed_placement
check_placement -verbose
global_connect

# PARTITION CLOCK TAPS
# Each partition's clock pin is aimed at the hub registers' mean arrival less
# the channel's insertion delay, so that the channel's registers arrive with
# the hub's. The taps come after the tree's repair, which would otherwise move
# the trunk above them (0.13 to 0.19 ns at the slow corner in the first
# release 4.0 layout). The pin farthest off goes first, since a long wire from
# its tap moves the others, and each pass starts from the last one's arrivals.
# The view's growth of insertion with slew is left out: the flat timing of that
# layout had u_ch2, whose pin sees 0.27 ns, 0.29 ns ahead of the other copies.
set aim [expr {[rim_register_mean clk_core] - $insertion}]
for {set pass 1} {$pass <= 3} {incr pass} {
    set misses {}
    foreach {key master pattern orient} $rim_channels {
        set arrival [get_property [get_pins $key/clk_core] arrival_max_rise]
        lappend misses [list $key/clk_core $aim [expr {abs($arrival - $aim)}]]
    }
    set targets [dict create]
    foreach miss [lsort -real -decreasing -index 2 $misses] {
        dict set targets {*}[lrange $miss 0 1]
    }
    foreach line [rim_retap_clock_pins clk_core $targets $rim_cts_cluster_size \
            $rim_partition_wire_delay $rim_partition_tap_cost] {
        puts "PARTITION CLOCK pass $pass: $line"
    }
}

# ONE TAP NET
# The passes leave u_ch2, whose pin lies 800 um from the hub's rows, on a tap
# of its own. Routed, that left it 0.29 ns ahead of the other copies (r13): the
# estimate reads its long pin net, which the router lays on Metal5 and
# TopMetal1, about four times too resistive, so no tap chosen by the estimate
# holds for it. The four pins therefore share one tap net, the one that most of
# them took: the copies share the tree down to their tap buffers, each beside
# the net's driver, and differ only by their own pin wires (u_ch2's 1,850 um
# of Metal5 and TopMetal1 adds about 0.09 ns at its pin and, by its slew,
# 0.07 ns inside the channel, slow and routed, in a trial on run 2's
# placement). The driver is then sized for the aim, judged on
# the near pins, whose estimate held within 0.04 ns of the routed arrival, and
# with the channel's insertion delay at each pin's own slew.
set pins [dict keys $targets]
set tap_net [rim_common_tap_net $pins]
foreach line [rim_share_tap_net clk_core $pins $tap_net] {
    puts "PARTITION CLOCK shared: $line"
}
foreach line [rim_size_tap_driver clk_core $pins $tap_net $channel_view \
        $rim_partition_estimate_reach $rim_partition_tap_slew] {
    puts "PARTITION CLOCK driver: $line"
}
rim_keep_clock_taps $pins
detailed_placement
estimate_parasitics -placement
set report [file join $rim_out clock_latency.rpt]
report_clock_latency -digits 3 > $report
report_clock_skew -digits 3 >> $report

# PARTITION CLOCK PINS
# Arrival at each partition's clock pin plus the channel's insertion delay at
# the pin's slew, against the mean arrival at the hub's own registers. The
# estimate of u_ch2's long pin net is not to be trusted (see above).
set hub_mean [rim_register_mean clk_core]
rim_figure hub_clk_core_mean_ns [format %.3f $hub_mean]
foreach {key master pattern orient} $rim_channels {
    set pin [get_pins $key/clk_core]
    set arrival [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max_rise]
    set registers [expr {$arrival + [rim_insertion_delay $channel_view clk_core $slew]}]
    rim_figure ${key}_clk_core_ns [format "%.3f pin at %.3f slew, %.3f with insertion, %+.3f against the hub" \
        $arrival $slew $registers [expr {$registers - $hub_mean}]]
}

rim_report_placement cts
rim_save cts
rim_save_def cts
