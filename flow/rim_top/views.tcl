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
set ::clock_tree_built 1

# TIMING MODEL
# The model is written from the functional constraints without driving cells,
# which would otherwise be counted into every arc from a port. Constraints add
# up within a session, so the model comes before any other mode is read.
set rim_no_drivers 1
rim_read_mode func
write_timing_model -library_name rim_top_$corner [file join $rim_out rim_top_$corner.lib]
unset rim_no_drivers
rim_read_mode func

# FIGURES
puts [format "FIGURE rim_top final %s func setup_wns %.3f setup_tns %.3f hold_wns %.3f hold_tns %.3f" $corner \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
report_checks -path_delay max -group_path_count 3 -digits 3 > [file join $rim_out final_func_$corner.rpt]
report_checks -path_delay min -group_path_count 3 -digits 3 >> [file join $rim_out final_func_$corner.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 >> [file join $rim_out final_func_$corner.rpt]

# NETLIST, CONSTRAINTS AND ABSTRACT
# The abstract's obstructions cover the whole bounding box, notch included, so
# each is cut back to the outline and the notch stays open to the chip.
if {$corner eq "slow"} {
    write_verilog -remove_cells $rim_fill_cells [file join $rim_out final.v]
    write_sdc [file join $rim_out final.sdc]
    set lef [file join $rim_out rim_top.lef]
    write_abstract_lef -bloat_occupied_layers $lef
    set outline [rim_outline_rects [[ord::get_db_block] getDieAreaPolygon]]
    set box [[ord::get_db_block] getDieArea]
    set whole [format "RECT  %s %s %s %s ;" {*}[lmap dbu [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { rim_lef_number $dbu }]]
    set cut [join [lmap rect $outline { format "RECT  %s %s %s %s ;" {*}[lmap dbu $rect { rim_lef_number $dbu }] }] "\n     "]
    set channel [open $lef]
    set text [read $channel]
    close $channel
    if {[set count [regsub -all -- [string map {. \\.} $whole] $text $cut text]] == 0} {
        error "views: no obstruction over the bounding box in $lef"
    }
    set channel [open $lef w]
    puts -nonewline $channel $text
    close $channel
    rim_figure abstract_obstructions_cut $count
}
