source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/lib/checks.tcl
source flow/lib/spares.tcl
source flow/lib/clock.tcl
source $::env(LAYOUT_TCL)

# DESIGN
set rim_top rim_channel
set rim_out build/rim_channel
set_thread_count $::env(THREADS)

set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set rim_tech_lef $platform/lef/sg13g2_tech.lef
set rim_cell_lefs [list $platform/lef/sg13g2_stdcell.lef]
set rim_macro_lefs [list \
    $sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
    $sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef]
# CORNER
# Timing runs at the slow corner unless CORNER names another; each corner's
# view is written in a session of its own.
set rim_corner slow
if {[info exists ::env(CORNER)]} {
    set rim_corner $::env(CORNER)
}
set rim_corner_files {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ  {typ_1p20V_25C typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $rim_corner_files $rim_corner] cell_corner sram_corner
set rim_libs [list \
    $platform/lib/sg13g2_stdcell_$cell_corner.lib \
    $sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$sram_corner.lib \
    $sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_corner.lib]

# CONSTRAINTS
set rim_async_inputs {}

# FLOORPLAN
set rim_site_width 0.48
set rim_row_height 3.78
set rim_utilization 0.53       ;# at the start of placement
# The core takes two line buffers side by side and the port window. Its die
# plus one 30 um channel at the top is 19 TopMetal1 strap pitches, so that every
# copy of the partition falls on the same supply straps above it.
set rim_core_width 1520.16      ;# 3167 sites
set rim_core_height 1326.78     ;# 351 rows, release 2.1's
set rim_core_margin_x 2.4       ;# five sites
set rim_core_margin_y 3.78      ;# one row
set rim_macro_halo 15.0
set rim_min_row_width 30.0
set rim_macros {
    lb0 RM_IHPSG13_2P_512x32_c2_bm_bist {(lb|line_buffer)\D*0(\D|$)} R0
    lb1 RM_IHPSG13_2P_512x32_c2_bm_bist {(lb|line_buffer)\D*1(\D|$)} R0
    lb2 RM_IHPSG13_2P_512x32_c2_bm_bist {(lb|line_buffer)\D*2(\D|$)} MX
    fs0 RM_IHPSG13_1P_512x64_c2_bm_bist {(fs|forward_store|state_store)\D*0(\D|$)} MX
    fs1 RM_IHPSG13_1P_512x64_c2_bm_bist {(fs|forward_store|state_store)\D*1(\D|$)} R0
}

# PINS
set rim_pin_layer_horizontal Metal3
set rim_pin_layer_vertical Metal4
set rim_pin_spacing 2.0
set rim_window_depth 220.0      ;# upper end of the right edge, the height of the top macro row

# POWER GRID
set rim_rail_width 0.44
set rim_strap_width 8.2         ;# TopMetal1, 10% of the area for each net
set rim_strap_pitch 81.84       ;# (die width + 30) / 19
set rim_strap_clearance 20.0
set rim_sram_strap_width 3.0    ;# Metal5 over the macros' Metal4 supply pins
set rim_sram_strap_pitch 9.0

# PLACEMENT
set rim_place_density 0.62
set rim_scan_chains 4
set rim_scan_max_length 900
set rim_scan_band 40.0
set rim_reset_fanout 8
set rim_reset_leaf_buffer sg13g2_buf_4
set rim_reset_buffer sg13g2_buf_8
set rim_reset_root_buffer sg13g2_buf_16

# CLOCK TREE
set rim_cts_cluster_size 8
set rim_cts_cluster_diameter 80.0
set rim_cts_max_skew 0.1
set rim_cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set rim_macro_clock_lead_cost 300.0 ;# um of clock wire worth a nanosecond less lead
set rim_macro_clock_margin 0.25 ;# ns ahead of the read registers, at the tree net's driver
set rim_macro_clock_window 0.15 ;# ns further ahead that a tree net may come
set rim_macro_clock_buffer sg13g2_buf_8
set rim_hold_margin 0.1         ;# IHP SRAM data inputs need it at the fast corner
set rim_sram_hold_margin 0.05   ;# further at SRAM inputs, above the flat-to-partition difference
set rim_recovery_margin 0.3     ;# ns of setup kept by power recovery

# ROUTING
set rim_min_layer Metal2
set rim_max_layer Metal5
set rim_layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set rim_antenna_cell sg13g2_antennanp
set rim_antenna_margin 10
set rim_antenna_route_margin 15 ;# on detailed wires, under the strict check's 90%
set rim_fill_cells {sg13g2_fill_1 sg13g2_fill_2}

# PATH CLASSES
# Setup slack is reported by these classes of endpoint, in this order.
set rim_path_classes {
    correlator          {u_detector\.g_slope\[\d+\]\.u_correlator\.half_(low|high)}
    detector_hit        {u_detector\.hit\M}
    line_buffer_read    {g_line_buffer\[\d+\]\.u_ram\.(bist_)?read_data}
    forward_store_read  {g_forward_store\[\d+\]\.u_ram\.read_data}
    forward_loop        {u_forward\.(position|velocity)_product}
    highpass_loop       {u_highpass\.d[12]_product}
    reset               {/RESET_B$}
    boundary            {^(from )?[a-z_]+(\[\d+\])?$}
}
