source flow/rim_top/setup.tcl

# Input ports whose every load is a buffer, antenna diodes aside.
proc rim_buffered_inputs {} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set masters {}
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$master getName] ne "sg13g2_antennanp"} {
                lappend masters [$master getName]
            }
        }
        if {[llength $masters] && [llength [lsearch -all -inline -not -regexp $masters {^sg13g2_buf_}]] == 0} {
            lappend names [$bterm getName]
        }
    }
    return $names
}

if {$::env(PLACE_STEP) eq "global"} {
    rim_open pdn
    rim_report_placement start
    rim_read_optimization_mode
    set_routing_layers -signal $rim_min_layer-$rim_max_layer

    # FIRST PLACEMENT
    global_placement -density $rim_place_density -skip_io

    # SCAN CHAINS
    # The top's own flops form five chains by clock; the partitions bring their
    # four chains each, numbered from 4n for u_chn.
    set block [ord::get_db_block]
    set sync_prefixes [rim_sync_prefixes [file join $rim_out sync_instances.txt]]
    set tails [rim_stitch $rim_scan_plan $sync_prefixes $rim_scan_max_length [file join $rim_out scan_chains.txt]]
    foreach {key master pattern orient} $rim_channels {
        set number [expr {4 * [string index $key end]}]
        set tails [dict merge $tails [rim_block_chains $block [rim_find_macro $master $pattern] $number 4]]
    }
    dict for {number net} $tails {
        rim_gate_scan_out $block $number $net test_mode
    }

    # TIMING-DRIVEN PLACEMENT
    global_placement -density $rim_place_density -timing_driven -incremental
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
    rim_add_spares $rim_hub_margin $rim_spare_anchors $rim_spare_port_clusters [file join $rim_out spare_clusters.txt]
    rim_report_placement spared

    # REPAIR AND LEGALIZATION
    # Every data port gets its own buffer, which sign-off asks for. Setup
    # repair may take out a port's only buffer, so each input that had one
    # after buffer_ports and has lost it gets a buffer again.
    estimate_parasitics -placement
    buffer_ports
    set buffered_inputs [rim_buffered_inputs]
    repair_design
    repair_timing -setup
    set still_buffered [rim_buffered_inputs]
    foreach name $buffered_inputs {
        if {$name ni $still_buffered} {
            insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets -of_objects [get_ports $name]] -buffer_name port_buffer
            puts "PORT BUFFER restored on $name"
        }
    }
    detailed_placement
    improve_placement
    global_connect
    check_placement -verbose
    rim_report_placement placed

    rim_save placed
    rim_save_def placed
}
