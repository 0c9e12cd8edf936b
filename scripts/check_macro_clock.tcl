source flow/rim_channel/setup.tcl

# SESSION
# The routed channel at one corner, on its extracted wires. MACRO_CLOCK_LEAD is
# the least lead that each SRAM clock pin must have over the earliest of its
# read registers (0 by default; the check's bad case raises it).
set lead 0.0
if {[info exists ::env(MACRO_CLOCK_LEAD)]} {
    set lead $::env(MACRO_CLOCK_LEAD)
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
set worst inf
foreach macro [[ord::get_db_block] getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set registers [concat [rim_read_registers $macro A] [rim_read_registers $macro B]]
    if {![llength $registers]} {
        puts "MACRO FAIL [rim_plain_name $macro] has no read register"
        incr faults
        continue
    }
    set first [tcl::mathfunc::min {*}[lmap register $registers {
        get_property [get_pins [rim_plain_name $register]/CLK] arrival_max_rise}]]
    foreach iterm [$macro getITerms] {
        if {![string match *CLK [[$iterm getMTerm] getName]]} continue
        set pin [get_pins [rim_plain_name $macro]/[[$iterm getMTerm] getName]]
        set arrival [get_property $pin arrival_max_rise]
        set margin [expr {$first - $arrival}]
        set worst [expr {min($worst, $margin)}]
        incr pins
        set verdict [expr {$margin >= $lead ? "ok" : "FAIL"}]
        if {$verdict eq "FAIL"} {
            incr faults
        }
        puts [format "MACRO %s %s %s %s clock %.3f ns, read registers from %.3f ns, lead %.3f ns" \
            $::env(MODE) $rim_corner $verdict [get_full_name $pin] $arrival $first $margin]
    }
}
if {$pins == 0} {
    puts "MACRO FAIL no SRAM clock pin found"
    incr faults
}
puts [format "MACRO %s %s %s: %d SRAM clock pins, worst lead %.3f ns against %.3f ns" \
    $::env(MODE) $rim_corner [expr {$faults ? "FAIL" : "PASS"}] $pins $worst $lead]
if {$faults} {
    exit 1
}
