source flow/rim_channel/setup.tcl

# SESSION
# The routed channel at one corner, on its extracted wires. MACRO_CLOCK_LEAD is
# the least lead that each SRAM clock pin must have over the earliest of its
# read registers, and MACRO_CLOCK_LAG the least lag of the earliest launch
# register behind it (both 0 by default; the check's bad cases raise them).
set lead 0.0
if {[info exists ::env(MACRO_CLOCK_LEAD)]} {
    set lead $::env(MACRO_CLOCK_LEAD)
}
set lag 0.0
if {[info exists ::env(MACRO_CLOCK_LAG)]} {
    set lag $::env(MACRO_CLOCK_LAG)
}
set parasitics [file join $rim_out rim_channel_$rim_corner.spef]
foreach path [list [file join $rim_out final.odb] $parasitics] {
    if {![file readable $path]} {
        error "macro clock check: missing $path"
    }
}
rim_open final
read_spef $parasitics
set ::clock_tree_built 1
rim_read_mode $::env(MODE)

# ARRIVALS
set faults 0
set pins 0
set worst_lead inf
set worst_lag inf
foreach macro [[ord::get_db_block] getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set registers [lmap register [concat [rim_read_registers $macro A] [rim_read_registers $macro B]] {
        rim_plain_name $register}]
    set launch [rim_launch_registers $macro]
    if {![llength $registers] || ![llength $launch]} {
        puts "MACRO FAIL [rim_plain_name $macro] has no read or no launch register"
        incr faults
        continue
    }
    set read_first [rim_first_clock $registers]
    set launch_first [rim_first_clock $launch]
    foreach iterm [$macro getITerms] {
        if {![string match *CLK [[$iterm getMTerm] getName]]} continue
        set pin [get_pins [rim_plain_name $macro]/[[$iterm getMTerm] getName]]
        set arrival [get_property $pin arrival_max_rise]
        set pin_lead [expr {$read_first - $arrival}]
        set pin_lag [expr {$launch_first - $arrival}]
        set worst_lead [expr {min($worst_lead, $pin_lead)}]
        set worst_lag [expr {min($worst_lag, $pin_lag)}]
        incr pins
        set verdict [expr {$pin_lead >= $lead && $pin_lag >= $lag ? "ok" : "FAIL"}]
        if {$verdict eq "FAIL"} {
            incr faults
        }
        puts [format "MACRO %s %s %s %s clock %.3f ns, read registers from %.3f ns, lead %.3f ns, launch registers from %.3f ns, lag %.3f ns" \
            $::env(MODE) $rim_corner $verdict [get_full_name $pin] $arrival $read_first $pin_lead $launch_first $pin_lag]
    }
}
source scripts/sram_hold.tcl
foreach line [rim_sram_input_hold] {
    puts "MACRO $::env(MODE) $rim_corner $line"
}
if {$pins == 0} {
    puts "MACRO FAIL no SRAM clock pin found"
    incr faults
}
puts [format "MACRO %s %s %s: %d SRAM clock pins, worst lead %.3f ns against %.3f ns, worst lag %.3f ns against %.3f ns" \
    $::env(MODE) $rim_corner [expr {$faults ? "FAIL" : "PASS"}] $pins $worst_lead $lead $worst_lag $lag]
if {$faults} {
    exit 1
}
