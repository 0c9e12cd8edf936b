source flow/rim_top/setup.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
set sram $::env(SRAM_DIR)
set corner_files {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_files $corner]} {
    error "flat timing has no corner $corner"
}
lassign [dict get $corner_files $corner] cell_library sram_corner

# INPUTS
set libraries [list $platform/lib/$cell_library.lib]
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    lappend libraries $sram/lib/${macro}_$sram_corner.lib
}
set top_netlist [file join $rim_out final.v]
set top_parasitics [file join $rim_out rim_top_$corner.spef]
set channel_netlist [file join $rim_channel_out final.v]
set channel_parasitics [file join $rim_channel_out rim_channel_$corner.spef]
foreach path [concat $libraries [list $top_netlist $top_parasitics $channel_netlist $channel_parasitics]] {
    if {![file readable $path]} {
        error "flat timing: missing $path"
    }
}

# FLAT DESIGN
# The top's netlist names rim_channel, which the channel's own netlist defines,
# so every copy is timed on its own cells and wires.
foreach library $libraries {
    read_liberty $library
}
read_verilog $channel_netlist
read_verilog $top_netlist
link_design rim_top
read_spef $top_parasitics
foreach {key master pattern orient} $rim_channels {
    read_spef -path $key $channel_parasitics
}

# TIMING
set ::clock_tree_built 1
set rim_mode $mode
read_sdc [file join constraints rim_top $mode.sdc]
set figures [list \
    [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::worst_slack -min] [sta::total_negative_slack -min]]
# A mode that times no path gives an infinite slack, which fails here as well.
foreach value $figures {
    if {![string is double -strict $value] || abs($value) > 1e3} {
        error "flat timing: no slack in $mode at $corner (got '$value')"
    }
}
set grade $::env(RIM_GRADE)
set report [file join $rim_out flat_${mode}_${corner}_$grade.rpt]
report_checks -path_delay max -group_path_count 3 -digits 3 > $report
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report
puts [format "FLAT %-5s %-4s setup_wns %8.3f setup_tns %9.3f hold_wns %8.3f hold_tns %9.3f" $mode $corner {*}$figures]

# SRAM INPUT HOLD
source scripts/sram_hold.tcl
if {$mode ne "shift" && $corner eq "fast"} {
    set channel [open [file join $rim_out sram_hold_flat_${mode}_$grade.txt] w]
    puts $channel [join [rim_sram_input_hold] \n]
    close $channel
}

# PATH CLASSES
if {$mode ne "shift" && $corner eq "slow"} {
    set channel [open [file join $rim_out classes_flat_${mode}_$grade.txt] w]
    puts $channel [join [rim_class_slacks $rim_path_classes] \n]
    close $channel
}
