source flow/rim_top/setup.tcl

rim_read_netlist [file join $rim_out synth.v]

# OUTLINE
# Three partitions and two channels set the width, the 3:2 ratio the height. The
# upper arm hangs below the tap margin, and the notch takes a quarter of the
# outline under the strip that runs along its top edge.
set channels [rim_find_macros $rim_channels]
set channel_master [[dict get $channels u_ch0] getMaster]
set channel_width [rim_microns [$channel_master getWidth]]
set channel_height [rim_microns [$channel_master getHeight]]

set die_width [expr {3 * $channel_width + 2 * $rim_channel_gap + 2 * $rim_side_margin}]
set die_height [rim_snap [expr {$die_width / $rim_aspect}] $rim_row_height]
set upper_y [expr {$die_height - $rim_tap_margin - $channel_height}]
set lower_y [expr {$upper_y - $rim_channel_gap - $channel_height}]
set notch_top [expr {$upper_y - $rim_notch_strip}]
set notch_width [expr {$rim_notch_share * $die_width * $die_height / $notch_top}]
set notch_x [rim_snap [expr {$die_width - $notch_width}] $rim_site_width]
set column_step [expr {$channel_width + $rim_channel_gap}]

# The hub is the short arm right of u_ch3, up to the notch and the row gap.
set hub_left [rim_snap [expr {$rim_side_margin + $column_step + $rim_hub_margin}] $rim_site_width]
set hub_right [rim_snap [expr {$notch_x - $rim_hub_margin}] $rim_site_width]
set hub_bottom [expr {2 * $rim_row_height}]
set hub_top [rim_snap [expr {$upper_y - $rim_channel_gap}] $rim_row_height]

rim_figure die_um [format "%.2f x %.2f" $die_width $die_height]
rim_figure notch_um [format "%.2f x %.2f" [expr {$die_width - $notch_x}] $notch_top]
rim_figure hub_um [format "%.2f x %.2f" [expr {$hub_right - $hub_left}] [expr {$hub_top - $hub_bottom}]]

set outline [list 0 0 $notch_x 0 $notch_x $notch_top $die_width $notch_top $die_width $die_height 0 $die_height]
initialize_floorplan -site CoreSite -die_area $outline -core_area $outline

# HUB ROWS
# Only the hub holds cells of the top, so the rows are made again over the hub
# alone. Once partitions and pins are placed the core is narrowed to the hub,
# which also confines the hub's own grid.
set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
foreach row [$block getRows] {
    odb::dbRow_destroy $row
}
set first_row [expr {round($hub_bottom / $rim_row_height)}]
set row_count [expr {round(($hub_top - $hub_bottom) / $rim_row_height)}]
set site_count [expr {round(($hub_right - $hub_left) / $rim_site_width)}]
for {set index 0} {$index < $row_count} {incr index} {
    set row [expr {$first_row + $index}]
    set orient [expr {$row % 2 ? "R0" : "MX"}]
    odb::dbRow_create $block HUB_ROW_$index $site [rim_dbu $hub_left] [rim_dbu [expr {$row * $rim_row_height}]] \
        $orient HORIZONTAL $site_count [rim_dbu $rim_site_width]
}

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# PARTITIONS
# u_ch0 to u_ch2 fill the upper arm from the left, u_ch3 sits at the foot of the
# left column. Mirrored copies turn every port window towards the hub, and the
# column step is a whole number of strap pitches.
set positions [dict create \
    u_ch0 [list $rim_side_margin $upper_y] \
    u_ch1 [list [expr {$rim_side_margin + $column_step}] $upper_y] \
    u_ch2 [list [expr {$rim_side_margin + 2 * $column_step}] $upper_y] \
    u_ch3 [list $rim_side_margin $lower_y]]
dict for {key inst} $channels {
    place_macro -macro_name [$inst getName] -location [dict get $positions $key] \
        -orientation [rim_planned_orient $key] -exact
    $inst setPlacementStatus FIRM
}

# NOTCH
# Nothing is drawn over the ADC: every routing layer is blocked there, with a
# small clearance so that the ADC pins on its edges stay reachable.
set clearance [rim_dbu $rim_notch_clearance]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    odb::dbObstruction_create $block $layer [expr {[rim_dbu $notch_x] + $clearance}] 0 \
        [rim_dbu $die_width] [expr {[rim_dbu $notch_top] - $clearance}]
}

# PINS
# ADC lanes 0 and 1 enter on the notch's left edge and lanes 2 and 3 on its top
# edge, both from the inner corner outwards, with clk_adc and rst_adc_n nearest the corner.
proc rim_place_edge_pins {names layer size x y step_x step_y} {
    foreach name $names {
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
        set x [expr {$x + $step_x}]
        set y [expr {$y + $step_y}]
    }
}
set left_lanes {clk_adc adc_valid adc_first}
set top_lanes {rst_adc_n}
for {set bit 0} {$bit < 32} {incr bit} {
    lappend left_lanes "adc_data\[$bit\]"
    lappend top_lanes "adc_data\[[expr {$bit + 32}]\]"
}
# The router's check takes the notch for an obstruction, so each pin shape
# keeps its layer's spacing from the notch's edge. The ADC's wires end on them.
set tech [ord::get_db_tech]
set inset_horizontal [expr {$rim_pin_length / 2 + [rim_microns [[$tech findLayer $rim_pin_layer_horizontal] getSpacing]]}]
set inset_vertical [expr {$rim_pin_length / 2 + [rim_microns [[$tech findLayer $rim_pin_layer_vertical] getSpacing]]}]
rim_place_edge_pins $left_lanes $rim_pin_layer_horizontal [list $rim_pin_length $rim_pin_width] \
    [expr {$notch_x - $inset_horizontal}] [expr {$notch_top - 2 * $rim_pin_spacing}] 0 -$rim_pin_spacing
rim_place_edge_pins $top_lanes $rim_pin_layer_vertical [list $rim_pin_width $rim_pin_length] \
    [expr {$notch_x + 2 * $rim_pin_spacing}] [expr {$notch_top + $inset_vertical}] $rim_pin_spacing 0

# The output stream and register port leave on the far short edge below u_ch3,
# and clocks, resets and test ports of the core come in on the bottom edge of
# the short arm. They keep release 2.1's places (flow/rim_top/pins.tcl), which
# are release 1.0's, so that new base layers move no pin.
source flow/rim_top/pins.tcl
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name in $left_lanes || $name in $top_lanes} continue
    if {![dict exists $rim_release_pins $name]} {
        error "pin $name has no place in flow/rim_top/pins.tcl"
    }
    lassign [dict get $rim_release_pins $name] layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
}

# HUB CORE
set hub [odb::Rect]
$hub init [rim_dbu $hub_left] [rim_dbu $hub_bottom] [rim_dbu $hub_right] [rim_dbu $hub_top]
$block setCoreArea $hub

# SCAN FLOPS
rim_figure scan_flops [rim_scan_swap scan_en]

rim_save floorplan
rim_save_def floorplan
