# LAYOUT TOOL EXTRAS
# Commands and options that laypnr has beyond OpenROAD's. The flow calls these
# procedures by their rim_tool_ names; a flow run on another OpenROAD-based tool
# replaces this file alone.

# The tree builder spends skew on timing unless -max_skew bounds it.
proc rim_tool_cts_options {max_skew} {
    return [list -max_skew $max_skew]
}

# Extraction for timing, from the platform's pattern rules.
proc rim_tool_extract {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
}

# A metal-only route adds no cell: no timing repeater, and antennas are mended
# by bridges to a higher layer alone.
proc rim_tool_route_no_cells {args} {
    detailed_route {*}$args -no_timing -bridge_antennas
}

# Open and shorted connections left by the router.
proc rim_tool_wiring_faults {} {
    return [check_wiring]
}
