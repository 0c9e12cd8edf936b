source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/lib/checks.tcl
source flow/lib/spares.tcl
source flow/lib/clock.tcl
source $::env(LAYOUT_TCL)

# DESIGN
set rim_top rim_top
set rim_out build/rim_top
set rim_channel_out build/rim_channel
set_thread_count $::env(THREADS)

set platform $::env(PLATFORM_DIR)
set rim_tech_lef $platform/lef/sg13g2_tech.lef
set rim_cell_lefs [list $platform/lef/sg13g2_stdcell.lef]
set rim_macro_lefs [list $rim_channel_out/rim_channel.lef]
set rim_libs [list \
    $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $rim_channel_out/rim_channel_slow.lib]

# CONSTRAINTS
set rim_async_inputs {rst_core_n rst_adc_n rst_reg_n}

# FLOORPLAN
set rim_site_width 0.48
set rim_row_height 3.78
set rim_aspect 1.5              ;# width over height
set rim_channel_gap 30.0        ;# plain channel between partitions
set rim_tap_margin 60.0         ;# supply header along the top edge
set rim_side_margin 60.0
set rim_notch_strip 70.0        ;# routing strip over the notch
set rim_notch_share 0.25        ;# of the outline, left to the ADC
set rim_notch_clearance 2.0     ;# between the notch's blockages and its edges
set rim_hub_margin 10.0
set rim_channels {
    u_ch0 rim_channel {^u_ch0$} MX
    u_ch1 rim_channel {^u_ch1$} R180
    u_ch2 rim_channel {^u_ch2$} R180
    u_ch3 rim_channel {^u_ch3$} R0
}
set rim_macros $rim_channels

# PINS
set rim_pin_layer_horizontal Metal3
set rim_pin_layer_vertical Metal4
set rim_pin_spacing 2.0
set rim_pin_length 0.72
set rim_pin_width 0.2

# POWER GRID
set rim_rail_width 0.44
set rim_strap_width 8.2         ;# as the partitions' TopMetal1 pins
set rim_strap_pitch 81.84
set rim_metal5_width 2.0        ;# hub only
set rim_metal5_pitch 30.24       ;# eight rows, VDD and VSS alternating
set rim_header_vdd {4.0 28.0}   ;# TopMetal1, from the top edge down
set rim_header_vss {31.0 55.0}  ;# TopMetal1; both under the 30 um that needs slits
set rim_strap_side_gap 5.0      ;# strap edge to the die's sides
set rim_taps_per_rail 5
set rim_tap_width 30.0          ;# widest TopMetal2 without slits
set rim_column_current {2.0 1.5 1.0}  ;# left column with u_ch0, u_ch3; u_ch1 with the hub; u_ch2

# PLACEMENT
set rim_place_density 0.5
set rim_scan_plan {
    {clk_core 16 2}
    {clk_adc 18 2}
    {clk_reg 20 1}
}
set rim_scan_max_length 900
set rim_scan_band 40.0
set rim_spare_anchors {^u_(reg_port|global_regs)\.}
set rim_spare_port_clusters 12   ;# r09 added 140 gates, 9 flops and 5 buffers

# ROUTING
set rim_min_layer Metal2
set rim_max_layer TopMetal1
set rim_antenna_cell sg13g2_antennanp
set rim_antenna_route_margin 15 ;# on detailed wires, under the strict check's 90%

# CORNERS
# Repair after the tree sees the slow corner for setup and the fast one for hold.
set rim_corner_views {
    slow {sg13g2_stdcell_slow_1p08V_125C rim_channel_slow}
    fast {sg13g2_stdcell_fast_1p32V_m40C rim_channel_fast}
}
set rim_typical_views {sg13g2_stdcell_typ_1p20V_25C rim_channel_typ}

proc rim_open_top_corners {stage} {
    define_corners {*}[dict keys $::rim_corner_views]
    dict for {corner views} $::rim_corner_views {
        lassign $views cells channel
        read_liberty -corner $corner $::platform/lib/$cells.lib
        read_liberty -corner $corner [file join $::rim_channel_out $channel.lib]
    }
    read_db [file join $::rim_out $stage.odb]
}

# CLOCK TREE
set rim_cts_cluster_size 8
set rim_cts_cluster_diameter 60.0
set rim_cts_buffer_distance 150.0
set rim_partition_wire_delay 0.00015   ;# ns a micron of clock wire to a partition pin
set rim_partition_tap_cost 0.0002      ;# ns a micron that a long wire from a tap costs besides
set rim_partition_estimate_reach 500.0 ;# um of pin wire within which the estimate is trusted
set rim_partition_tap_slew 0.25      ;# ns at the shared tap net's loads, slow corner
set rim_hold_margin 0.05

# GLOBAL ROUTE
# Outside the hub only straight wires run between the partitions, so the gaps
# keep all their tracks. The hub keeps the usual cuts for pin access.
set rim_layer_adjustments {Metal2 0.0 Metal3 0.0 Metal4 0.0 Metal5 0.0 TopMetal1 0.0}
set rim_hub_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set rim_fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

proc rim_set_adjustments {} {
    foreach {layer adjustment} $::rim_layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set core [[ord::get_db_block] getCoreArea]
    set hub [list [rim_microns [$core xMin]] [rim_microns [$core yMin]] [rim_microns [$core xMax]] [rim_microns [$core yMax]]]
    # The region's cut comes on top of the layer's, so it is sized to reach the hub's total.
    foreach {layer total} $::rim_hub_adjustments {
        set outside [dict get $::rim_layer_adjustments $layer]
        set adjustment [expr {1.0 - (1.0 - $total) / (1.0 - $outside)}]
        set_global_routing_region_adjustment $hub -layer $layer -adjustment $adjustment
    }
}

# PATH CLASSES
# Setup slack is reported by these classes of endpoint, in this order: the
# channel's own classes inside each copy, the output stream and register port
# at the top's pins, the channel boundary and the resets.
set rim_path_classes {
    correlator          {u_detector\.g_slope\[\d+\]\.u_correlator\.half_(low|high)}
    detector_hit        {u_detector\.hit\M}
    line_buffer_read    {g_line_buffer\[\d+\]\.u_ram\.(bist_)?read_data}
    forward_store_read  {g_forward_store\[\d+\]\.u_ram\.read_data}
    forward_loop        {u_forward\.(position|velocity)_product}
    highpass_loop       {u_highpass\.d[12]_product}
    reset               {/RESET_B$}
    output_stream       {^(from )?out_}
    register_port       {^(from )?reg_}
    boundary            {^(from )?u_ch\d/[a-z_]+(\[\d+\])?$|^(from )?[a-z_]+(\[\d+\])?$}
}
