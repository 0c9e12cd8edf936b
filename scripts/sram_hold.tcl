# SRAM INPUT HOLD
# The worst hold slack into each SRAM's data, address and control inputs, as
# report lines, from the timing that the session has loaded.
proc rim_sram_input_hold {} {
    set lines {}
    foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
        set inputs [get_pins -of_objects $macro -filter "direction == input && is_clock == 0"]
        set path [lindex [find_timing_paths -path_delay min -to $inputs -group_path_count 1 -endpoint_path_count 1] 0]
        if {$path eq ""} {
            lappend lines [format "SRAM_HOLD %-40s none" [get_full_name $macro]]
            continue
        }
        lappend lines [format "SRAM_HOLD %-40s %7.3f  %s" [get_full_name $macro] [get_property $path slack] \
            [get_full_name [get_property $path endpoint]]]
    }
    if {![llength $lines]} {
        error "no SRAM found for the input hold report"
    }
    return $lines
}
