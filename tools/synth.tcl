# SETTINGS
set top $::env(DESIGN_TOP)
set out $::env(RESULTS_DIR)
set_thread_count $::env(THREADS)

# LIBRARIES
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
# Scan flops are put in by the layout scripts, and dfrbp_2, lgcp_1 and sighold are
# barred by the platform; clock gates come only from the RTL wrapper.
set_dont_use {sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_sdfbbp_* sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# DESIGN RULES
# Registers are kept one for one so that the sign-off register check and the
# equivalence checker can pair them by name, and never hold their complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SOURCES
set blackboxes {}
if {[info exists ::env(BLACKBOXES)]} {
    set blackboxes $::env(BLACKBOXES)
}
set rtl_options [list -top $top]
foreach box $blackboxes {
    lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$::env(RTL_FILES)

# Synchronizer modules stay whole until linked, so that their instances can be
# listed for the scan stitcher, which must not end a chain on them.
set_keep_hierarchy {sync_* *_sync}
link_design
set sync_file [open [file join $out sync_instances.txt] w]
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 1"] {
    set module [get_property $cell ref_name]
    if {[string match sync_* $module] || [string match *_sync $module]} {
        puts $sync_file "[get_full_name $cell] $module"
    }
}
close $sync_file

# CONSTRAINTS
# A level's constraints also read the grade file one folder up.
set sdc_dir [file dirname $::env(SDC_FILE)]
read_sdc -read_dir /opt/signoff -read_dir $sdc_dir -read_dir [file dirname $sdc_dir] $::env(SDC_FILE)

# BUILD
synthesize -stages [file join $out stages]

# RESULTS
report_results > [file join $out synth_results.rpt]
report_cell_usage > [file join $out synth_cells.rpt]
report_checks -path_count 20 > [file join $out synth_paths.rpt]
report_wns > [file join $out synth_wns.rpt]
report_tns >> [file join $out synth_wns.rpt]
write_register_record -flat [file join $out register_record.tsv]
write_netlist -flat -paths [file join $out synth.v]
