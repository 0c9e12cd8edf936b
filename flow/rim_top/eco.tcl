source flow/rim_top/setup.tcl

# ANTENNA STEP
# With ECO_STEP=antenna the repaired layout takes a diode on every input pin
# of the plan that the strict antenna check gives, and becomes final.
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "antenna"} {
    source flow/lib/antenna.tcl
    rim_open pre_antenna
    set_routing_layers -signal $rim_min_layer-$rim_max_layer
    set pins [rim_read_antenna_plan [file join $rim_out antenna_plan.txt]]
    if {[llength $pins] == 0} {
        puts "ANTENNA no gate over the bar, so final is pre_antenna without an edit"
        rim_figure antenna_diodes_added 0
    } else {
        rim_set_adjustments
        remove_fillers
        rim_insert_antenna_diodes $pins
        detailed_route -bottom_routing_layer $rim_min_layer -top_routing_layer $rim_max_layer \
            -output_drc [file join $rim_out antenna_drc.rpt]
        filler_placement $rim_fill_cells
        global_connect
        check_placement -verbose
        rim_count_drc antenna_drc_violations [file join $rim_out antenna_drc.rpt]
    }
    rim_report_placement final
    rim_save final
    write_def [file join $rim_out final.def]
    exit
}

# The routed design is repaired on extracted wires at both corners, with the
# fill taken out for room and put back behind the repair.
rim_open_top_corners routed
set ::clock_tree_built 1
rim_read_optimization_mode
set_routing_layers -signal $rim_min_layer-$rim_max_layer
rim_set_adjustments
remove_fillers
set block [ord::get_db_block]

# ANTENNAS AT PARTITION PINS
# The partitions' abstracts state their gate area on Metal5, and this router's
# own check counts it from there, while sign-off's check counts it on every
# layer. The nets that the latter flags get new guides on Metal5 and above,
# so that little Metal3 or Metal4 hangs on the partition pin.
set antenna_nets {}
set channel [open [file join $rim_out antenna_routed.txt]]
foreach name [split [string trim [read $channel]] \n] {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
        error "no net $name in the routed design"
    }
    lappend antenna_nets $net
}
close $channel
rim_figure eco_antenna_nets [llength $antenna_nets]
if {[llength $antenna_nets]} {
    set_routing_layers -signal Metal5-$rim_max_layer
    global_route -start_incremental
    foreach net $antenna_nets {
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    set_routing_layers -signal $rim_min_layer-$rim_max_layer
    detailed_route -bottom_routing_layer $rim_min_layer -top_routing_layer $rim_max_layer
}

# EXTRACTED WIRES
proc rim_read_extraction {} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    rim_read_rc_corners [file join $::rim_out eco]
}
rim_read_extraction

# LAST HOLD MISSES
# Cells that the repair adds or moves have their nets routed again, the rest
# keeps its wires.
set places {}
foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
}
global_route -start_incremental
repair_timing -hold -hold_margin $rim_hold_margin
detailed_placement
set touched 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr touched
    }
}
global_route -end_incremental
rim_figure eco_nets_rerouted $touched
detailed_route -bottom_routing_layer $rim_min_layer -top_routing_layer $rim_max_layer \
    -output_drc [file join $rim_out eco_drc.rpt]

# ANTENNAS ON DETAILED WIRES
# As in the channel, a repair on the wires with its own margin keeps the hub's
# gates under the strict check's bar. This router counts a partition pin's
# gates on Metal5 only, so a net that ends on one can still need the antenna
# step.
repair_antennas $rim_antenna_cell -ratio_margin $rim_antenna_route_margin
detailed_route -bottom_routing_layer $rim_min_layer -top_routing_layer $rim_max_layer \
    -output_drc [file join $rim_out eco_drc.rpt]

# FILL AND CHECKS
filler_placement $rim_fill_cells
global_connect
check_placement -verbose

set check_report [file join $rim_out check_drc.rpt]
drt::check_drc -output_file $check_report
set channel [open $check_report]
rim_figure final_check_drc_violations [llength [regexp -all -inline -line {^\s*violation type} [read $channel]]]
close $channel
rim_figure final_antenna_violations [check_antennas -report_file [file join $rim_out antenna.rpt]]

# The database is written ahead of extraction, which drops the router's patches.
rim_save pre_antenna
write_def [file join $rim_out pre_antenna.def]
rim_read_extraction
rim_figure eco_hold_slack_ns [format %.3f [sta::worst_slack -min]]
