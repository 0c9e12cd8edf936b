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

# OBSTRUCTION CUTS
proc rim_cut_rects {rects cut} {
    lassign $cut cx1 cy1 cx2 cy2
    set kept {}
    foreach rect $rects {
        lassign $rect x1 y1 x2 y2
        if {$cx1 >= $x2 || $cx2 <= $x1 || $cy1 >= $y2 || $cy2 <= $y1} {
            lappend kept $rect
            continue
        }
        if {$cy1 > $y1} {
            lappend kept [list $x1 $y1 $x2 $cy1]
        }
        if {$cy2 < $y2} {
            lappend kept [list $x1 $cy2 $x2 $y2]
        }
        set low [expr {max($y1, $cy1)}]
        set high [expr {min($y2, $cy2)}]
        if {$cx1 > $x1} {
            lappend kept [list $x1 $low $cx1 $high]
        }
        if {$cx2 < $x2} {
            lappend kept [list $cx2 $low $x2 $high]
        }
    }
    return $kept
}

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

    # The taps stay open on TopMetal2 from the top edge down, clear of the
    # obstruction by the layer's spacing, so the chip can reach them there.
    set block [ord::get_db_block]
    set top2 [[ord::get_db_tech] findLayer TopMetal2]
    set spacing [$top2 getSpacing]
    set open_rects $outline
    foreach name {VDD VSS} {
        foreach bpin [[$block findBTerm $name] getBPins] {
            foreach pin_box [$bpin getBoxes] {
                set corridor [list [expr {[$pin_box xMin] - $spacing}] [expr {[$pin_box yMin] - $spacing}] \
                    [expr {[$pin_box xMax] + $spacing}] [$box yMax]]
                set open_rects [rim_cut_rects $open_rects $corridor]
            }
        }
    }
    set open_text [join [lmap rect $open_rects { format "RECT  %s %s %s %s ;" {*}[lmap dbu $rect { rim_lef_number $dbu }] }] "\n     "]
    set obstructions [string first "\n  OBS" $text]
    if {$obstructions < 0 || ![regexp -indices -start $obstructions {LAYER TopMetal2 ;\s*((?:RECT[^;]*;\s*)+)} $text -> rects]} {
        error "views: no TopMetal2 obstruction in $lef"
    }
    set text [string replace $text [lindex $rects 0] [lindex $rects 1] "$open_text\n  "]
    rim_figure abstract_topmetal2_rects [llength $open_rects]
    set channel [open $lef w]
    puts -nonewline $channel $text
    close $channel
    rim_figure abstract_obstructions_cut $count
}
