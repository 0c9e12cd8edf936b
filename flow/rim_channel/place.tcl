source flow/rim_channel/setup.tcl

if {$::env(PLACE_STEP) eq "global"} {
    rim_open pdn
    rim_report_placement start
    rim_read_optimization_mode
    set_routing_layers -signal $rim_min_layer-$rim_max_layer

    # FIRST PLACEMENT
    global_placement -density $rim_place_density -skip_io

    # READ REGISTERS
    lassign [rim_place_read_registers $rim_macro_halo] held farthest
    rim_figure read_registers_at_pins [llength $held]
    rim_figure read_register_pin_gap_um [format %.1f $farthest]

    # SCAN CHAINS
    # Chains are cut by location after the first placement, four on clk_core.
    set sync_prefixes [rim_sync_prefixes [file join $rim_out sync_instances.txt]]
    set tails [rim_stitch [list [list clk_core 0 $rim_scan_chains]] $sync_prefixes \
        $rim_scan_max_length [file join $rim_out scan_chains.txt]]
    dict for {number net} $tails {
        rim_drive_port [ord::get_db_block] "scan_out\[$number\]" $net
    }

    # TIMING-DRIVEN PLACEMENT
    global_placement -density $rim_place_density -timing_driven -incremental
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    global_connect
    rim_save global
    rim_save_def global
} else {
    rim_open global
    rim_read_optimization_mode
    set_routing_layers -signal $rim_min_layer-$rim_max_layer

    # SPARE CLUSTERS
    # Spares come after global placement so that they take the gaps it left,
    # and before the tree, so that it sees their free flops.
    rim_add_spares $rim_macro_halo {} 0 [file join $rim_out spare_clusters.txt]
    rim_report_placement spared

    # RESET TREE
    # Repair buffers the synchronized reset, which reaches every register, as
    # chains up to 27 cells deep (2.3 ns in release 3.0), so it is built here
    # as a tree of clusters by place instead.
    set reset_net [rim_reset_net]
    rim_figure reset_buffers_removed [rim_strip_buffers $reset_net]
    rim_figure reset_tree_levels [rim_buffer_tree $reset_net $rim_reset_fanout \
        $rim_reset_leaf_buffer $rim_reset_buffer $rim_reset_root_buffer reset_tree]

    # REPAIR AND LEGALIZATION
    estimate_parasitics -placement
    repair_design
    repair_timing -setup
    detailed_placement
    improve_placement
    global_connect
    check_placement -verbose
    rim_report_placement placed
    rim_figure placed_reset_depth [rim_buffer_depth $reset_net]

    rim_save placed
    rim_save_def placed
}
