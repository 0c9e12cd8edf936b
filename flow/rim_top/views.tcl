source flow/rim_top/setup.tcl

# CORNER
# Each corner's views come from a session that holds that corner alone, so no
# other corner's delays leak into the timing model.
set corner $::env(CORNER)
if {$corner eq "typ"} {
    set views $rim_typical_views
} else {
    set views [dict get $rim_corner_views $corner]
}
lassign $views cells channel
read_liberty $platform/lib/$cells.lib
read_liberty [file join $rim_channel_out $channel.lib]
read_db [file join $rim_out final.odb]

# PARASITICS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file join $rim_out rim_top_$corner.spef]
rim_write_spef $corner $spef
read_spef $spef

# TIMING BY MODE
set ::clock_tree_built 1
foreach mode {func bist shift} {
    rim_read_mode $mode
    puts [format "FIGURE rim_top final %s %s setup_wns %.3f setup_tns %.3f hold_wns %.3f hold_tns %.3f" $corner $mode \
        [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
    report_checks -path_delay max -group_path_count 3 -digits 3 > [file join $rim_out final_${mode}_$corner.rpt]
    report_checks -path_delay min -group_path_count 3 -digits 3 >> [file join $rim_out final_${mode}_$corner.rpt]
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 >> [file join $rim_out final_${mode}_$corner.rpt]
}

# TIMING MODEL
# The model is written from the functional constraints without driving cells,
# which would otherwise be counted into every arc from a port.
set rim_no_drivers 1
rim_read_mode func
write_timing_model -library_name rim_top_$corner [file join $rim_out rim_top_$corner.lib]

# NETLIST, CONSTRAINTS AND ABSTRACT
if {$corner eq "slow"} {
    write_verilog -remove_cells $rim_fill_cells [file join $rim_out final.v]
    unset rim_no_drivers
    rim_read_mode func
    write_sdc [file join $rim_out final.sdc]
    write_abstract_lef -bloat_occupied_layers [file join $rim_out rim_top.lef]
}
