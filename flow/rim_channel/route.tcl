source flow/rim_channel/setup.tcl

set ::clock_tree_built 1

if {$::env(ROUTE_STEP) eq "global"} {
    rim_open_corners cts {slow fast}
    rim_read_optimization_mode
    set_routing_layers -signal $rim_min_layer-$rim_max_layer -clock $rim_min_layer-$rim_max_layer

    # PORT DIODES
    # The top's wires join each input pin from Metal3 or above, while the stub
    # below the pin joins only the gates inside. The kit's deck credits the
    # top's diodes there, so every input gets a diode of its own beside its
    # first gate, which the stub joins on the lowest layers.
    set block [ord::get_db_block]
    set diodes 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} continue
        set net [$bterm getNet]
        set sinks [$net getITerms]
        if {[llength $sinks] == 0} {
            error "input [$bterm getName] joins no cell"
        }
        set location [[[lindex $sinks 0] getInst] getLocation]
        rim_place_diode $net [lindex $location 0] [lindex $location 1] port_diode_$diodes
        incr diodes
    }
    detailed_placement
    global_connect
    rim_figure port_diodes $diodes

    # GLOBAL ROUTE
    # Metal2 is kept sparse because crowding it slows the detailed router most.
    foreach {layer adjustment} $rim_layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_report_file [file join $rim_out congestion.rpt] -verbose

    # REPAIR ON GLOBAL ROUTES
    estimate_parasitics -global_routing
    global_route -start_incremental
    repair_design
    repair_timing -setup
    repair_timing -hold -hold_margin $rim_hold_margin
    detailed_placement
    global_route -end_incremental -congestion_report_file [file join $rim_out congestion_repair.rpt]

    # ANTENNAS
    repair_antennas $rim_antenna_cell -ratio_margin $rim_antenna_margin
    check_placement -verbose
    global_connect
    rim_figure grouted_antenna_nets [check_antennas -report_file [file join $rim_out antenna_global.rpt]]

    # FIGURES
    estimate_parasitics -global_routing
    rim_report_placement grouted
    rim_figure grouted_setup_wns [format %.3f [sta::worst_slack -max]]
    rim_figure grouted_setup_tns [format %.3f [sta::total_negative_slack -max]]
    rim_figure grouted_hold_wns [format %.3f [sta::worst_slack -min]]

    rim_save grouted
} elseif {$::env(ROUTE_STEP) eq "detail"} {
    rim_open_corners grouted {slow fast}
    rim_read_optimization_mode
    set_routing_layers -signal $rim_min_layer-$rim_max_layer -clock $rim_min_layer-$rim_max_layer

    # DETAILED ROUTE
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer $rim_max_layer \
        -output_drc [file join $rim_out route_drc.rpt] -verbose 1

    # ANTENNAS ON DETAILED WIRES
    # The detailed wires come out longer than the guides, on which the repair
    # above finds nothing at any margin. A second repair on the wires, with a
    # margin of its own, leaves the headroom that the strict check asks for.
    repair_antennas $rim_antenna_cell -ratio_margin $rim_antenna_route_margin
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer $rim_max_layer \
        -output_drc [file join $rim_out route_drc.rpt] -verbose 1
    rim_report_placement routed

    # FILL
    # Plain fill cells only: IHP's decap cells break rule M1.b.
    filler_placement $rim_fill_cells
    global_connect
    check_placement -verbose

    rim_figure routed_antenna_nets [check_antennas -report_file [file join $rim_out antenna_routed.rpt]]
    rim_save pre_antenna
    rim_save_def pre_antenna

    # EXTRACTED TIMING
    # The extraction comes after the database is written, since it drops the
    # router's patches.
    rim_tool_extract [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
    rim_read_rc_corners [file join $rim_out pre_antenna]
    rim_read_mode func
    report_checks -path_delay max -group_path_count 5 -digits 3 > [file join $rim_out pre_antenna_timing.rpt]
    report_checks -path_delay min -group_path_count 5 -digits 3 >> [file join $rim_out pre_antenna_timing.rpt]
    rim_figure routed_setup_wns [format %.3f [sta::worst_slack -max]]
    rim_figure routed_setup_tns [format %.3f [sta::total_negative_slack -max]]
    rim_figure routed_hold_wns [format %.3f [sta::worst_slack -min]]
    set channel [open [file join $rim_out classes_routed.txt] w]
    puts $channel [join [rim_class_slacks $rim_path_classes] \n]
    close $channel
} elseif {$::env(ROUTE_STEP) eq "antenna"} {
    source flow/lib/antenna.tcl
    rim_open pre_antenna
    set_routing_layers -signal $rim_min_layer-$rim_max_layer -clock $rim_min_layer-$rim_max_layer

    # DIODES FROM THE STRICT CHECK
    set pins [rim_read_antenna_plan [file join $rim_out antenna_plan.txt]]
    if {[llength $pins] == 0} {
        puts "ANTENNA no gate over the bar, so final is pre_antenna without an edit"
        rim_figure antenna_diodes_added 0
    } else {
        remove_fillers
        foreach {layer adjustment} $rim_layer_adjustments {
            set_global_routing_layer_adjustment $layer $adjustment
        }
        rim_insert_antenna_diodes $pins
        detailed_route -bottom_routing_layer Metal1 -top_routing_layer $rim_max_layer \
            -output_drc [file join $rim_out antenna_drc.rpt] -verbose 1
        filler_placement $rim_fill_cells
        global_connect
        check_placement -verbose
        rim_count_drc antenna_drc_violations [file join $rim_out antenna_drc.rpt]
    }
    rim_figure final_antenna_nets [check_antennas -report_file [file join $rim_out antenna_final.rpt]]

    rim_save final
    rim_save_def final
    write_verilog -remove_cells $rim_fill_cells [file join $rim_out final.v]
} else {
    error "ROUTE_STEP must be global, detail or antenna"
}
