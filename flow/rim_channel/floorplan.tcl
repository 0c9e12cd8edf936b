source flow/rim_channel/setup.tcl

rim_read_netlist [file join $rim_out synth.v]

# CORE SIZE
# The core is release 2.1's, so that the top's notch and pins stay where they
# are. Cells and macros, once every flop is a scan flop, must fill it to 53%
# (check_floorplan.py holds the band), which bounds what speed fixes may add.
set scan_growth 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[dict exists $rim_scan_twins $master_name]} {
        set twin [rim_find_master [dict get $rim_scan_twins $master_name]]
        set scan_growth [expr {$scan_growth + [rim_microns [$twin getWidth]] * [rim_microns [$twin getHeight]] \
            - [rim_microns [[$inst getMaster] getWidth]] * [rim_microns [[$inst getMaster] getHeight]]}]
    }
}
set cell_area [expr {[rim_cell_area] + $scan_growth}]
set macro_area [rim_macro_area]
set core_height $rim_core_height
set die_width [expr {$rim_core_width + 2 * $rim_core_margin_x}]
set die_height [expr {$core_height + 2 * $rim_core_margin_y}]
rim_figure synth_cell_area_um2 [format %.0f [rim_cell_area]]
rim_figure scan_cell_area_um2 [format %.0f $cell_area]
rim_figure macro_area_um2 [format %.0f $macro_area]
rim_figure core_um [format "%.2f x %.2f" $rim_core_width $core_height]
rim_figure start_utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / ($rim_core_width * $core_height)}]]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $rim_core_margin_x $rim_core_margin_y \
        [expr {$rim_core_margin_x + $rim_core_width}] [expr {$rim_core_margin_y + $core_height}]]

# TRACKS
# Lower layers follow the cell grid (0.48 um sites, 0.42 um in a 3.78 um row).
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACROS
set core [[ord::get_db_block] getCoreArea]
set left [rim_microns [$core xMin]]
set right [rim_microns [$core xMax]]
set bottom [rim_microns [$core yMin]]
set top [rim_microns [$core yMax]]

set macros [rim_find_macros $rim_macros]
dict with macros {}
if {[rim_macro_count] != 5} {
    error "rim_channel holds [rim_macro_count] macros, not five"
}
set lb_width [rim_microns [[$lb0 getMaster] getWidth]]
set lb_height [rim_microns [[$lb0 getMaster] getHeight]]
set fs_width [rim_microns [[$fs0 getMaster] getWidth]]
set fs_height [rim_microns [[$fs0 getMaster] getHeight]]

# Line buffers 0 and 1 along the top edge from the left, pins facing down.
place_macro -macro_name [$lb0 getName] -location [list $left [expr {$top - $lb_height}]] -orientation [rim_planned_orient lb0] -exact
place_macro -macro_name [$lb1 getName] -location [list [expr {$left + $lb_width}] [expr {$top - $lb_height}]] -orientation [rim_planned_orient lb1] -exact

# Forward store 0 and line buffer 2 in the bottom corners, mirrored so that the pins face up.
place_macro -macro_name [$fs0 getName] -location [list $left $bottom] -orientation [rim_planned_orient fs0] -exact
place_macro -macro_name [$lb2 getName] -location [list [expr {$right - $lb_width}] $bottom] -orientation [rim_planned_orient lb2] -exact

# Forward store 1 in the middle of the band between the rows, pins facing down.
set band_bottom [expr {$bottom + max($fs_height, $lb_height)}]
set band_top [expr {$top - $lb_height}]
set fs1_x [rim_snap [expr {($left + $right - $fs_width) / 2}] $rim_site_width]
set fs1_y [rim_snap [expr {($band_bottom + $band_top - $fs_height) / 2}] $rim_row_height]
place_macro -macro_name [$fs1 getName] -location [list $fs1_x $fs1_y] -orientation [rim_planned_orient fs1] -exact

foreach inst [list $lb0 $lb1 $lb2 $fs0 $fs1] {
    $inst setPlacementStatus FIRM
}

# MACRO KEEP-OUTS
# Rows are cut around each macro, and a placement blockage over the same ring
# keeps global placement out of it too. The narrow gap between forward store 0
# and line buffer 2 keeps no rows, because a strip that narrow would need a
# supply strap of its own and break the grid's symmetry.
cut_rows -halo_width_x $rim_macro_halo -halo_width_y $rim_macro_halo -row_min_width $rim_min_row_width
set block [ord::get_db_block]
foreach inst [list $lb0 $lb1 $lb2 $fs0 $fs1] {
    set box [$inst getBBox]
    set halo [rim_dbu $rim_macro_halo]
    odb::dbBlockage_create $block \
        [expr {max([$core xMin], [$box xMin] - $halo)}] [expr {max([$core yMin], [$box yMin] - $halo)}] \
        [expr {min([$core xMax], [$box xMax] + $halo)}] [expr {min([$core yMax], [$box yMax] + $halo)}]
}

# PINS
# Every signal pin keeps its release 2.1 place in the port window (the top
# edge right of line buffer 1 and the upper end of the right edge), so that
# the top's wires to the partitions do not move.
source flow/rim_channel/pins.tcl
foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $rim_release_pins $name]} {
        error "pin $name has no place in flow/rim_channel/pins.tcl"
    }
    lassign [dict get $rim_release_pins $name] layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
}

# SCAN FLOPS
rim_figure scan_flops [rim_scan_swap scan_en]

rim_save floorplan
