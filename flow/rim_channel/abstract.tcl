source flow/rim_channel/setup.tcl

# The placed views serve the top until the channel is routed; the routed ones
# are timed on extracted parasitics, with the port budgets following the tree.
set stage placed
if {[info exists ::env(ABSTRACT_STAGE)]} {
    set stage $::env(ABSTRACT_STAGE)
}
rim_open $stage
set_routing_layers -signal $rim_min_layer-$rim_max_layer

if {$stage eq "placed"} {
    set ::clock_tree_built 0
} else {
    set ::clock_tree_built 1
    extract_parasitics -ext_model_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
    rim_write_spef $rim_corner [file join $rim_out rim_channel_$rim_corner.spef]
}

# The views are timed without the port drivers of the channel's own SDC, so that
# the top counts its real drivers once.
set rim_no_drivers 1
rim_read_mode func
if {$stage eq "placed"} {
    estimate_parasitics -placement
} else {
    read_spef [file join $rim_out rim_channel_$rim_corner.spef]
}

write_timing_model -library_name rim_channel_$rim_corner -cell_name rim_channel [file join $rim_out rim_channel_$rim_corner.lib]
if {$rim_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers [file join $rim_out rim_channel.lef]
    write_sdc [file join $rim_out rim_channel.sdc]
}

# FIGURES
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
