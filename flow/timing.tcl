source flow/$::env(BLOCK)/setup.tcl

set stage $::env(STAGE)
set mode $::env(MODE)
rim_open $stage
rim_read_mode $mode
estimate_parasitics -placement

# PATHS
set report [file join $rim_out timing_$mode.rpt]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 >> $report

# FIGURES
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
set setup_tns [sta::total_negative_slack -max]
set hold_tns [sta::total_negative_slack -min]
foreach {name value} [list setup_wns $setup_slack setup_tns $setup_tns hold_wns $hold_slack hold_tns $hold_tns] {
    puts [format "FIGURE %s %s %s %-10s %.3f" $rim_top $stage $mode $name $value]
}
set channel [open $report a]
puts $channel [format "setup worst %.3f total %.3f, hold worst %.3f total %.3f" $setup_slack $setup_tns $hold_slack $hold_tns]
close $channel

# PATH CLASSES
set channel [open [file join $rim_out classes_$mode.txt] w]
foreach line [rim_class_slacks $rim_path_classes] {
    puts $line
    puts $channel $line
}
close $channel
