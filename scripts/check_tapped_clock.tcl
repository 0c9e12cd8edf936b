source flow/rim_top/setup.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set margin [expr {[info exists ::env(TAP_HOLD_MARGIN)] ? $::env(TAP_HOLD_MARGIN) : 0.0}]
set block_pattern {^u_(global_regs|reg_port)\.}

proc tap_fail {message} {
    puts "TAP FAIL $message"
    exit 1
}

proc tap_read_lines {path} {
    if {![file readable $path]} {
        tap_fail "missing $path"
    }
    set channel [open $path]
    set lines [split [read $channel] \n]
    close $channel
    return [lsearch -all -inline -not -regexp $lines {^\s*(#.*)?$}]
}

proc tap_plain {name} {
    return [string map {\\ {}} $name]
}

# SESSION
# The ECO's database and parasitics at one corner, as its views were written.
lassign [dict get $rim_corner_views $corner] cells channel
read_liberty $platform/lib/$cells.lib
read_liberty [file join $rim_channel_out $channel.lib]
read_db [file join $rim_out final.odb]
read_spef [file join $rim_out rim_top_$corner.spef]
set ::clock_tree_built 1
rim_read_mode $mode

set registers {}
foreach cell [all_registers] {
    dict set registers [get_full_name $cell] $cell
}

# TAPPED NETS
set tapped {}
foreach line [tap_read_lines $::env(TAP_NETS)] {
    if {[regexp {^(\S+)\s+(\S+)} $line -> kind name] && $kind eq "clock"} {
        lappend tapped [tap_plain $name]
    }
}
if {[llength $tapped] == 0} {
    tap_fail "$::env(TAP_NETS) names no net of kind clock"
}

# SINKS
# Each load is followed through buffers, inverters and clock gates to the
# registers that it clocks. Any other load is listed and not followed.
set sinks {}
set others {}
foreach name $tapped {
    set net [get_nets -quiet $name]
    if {[llength $net] != 1} {
        tap_fail "$mode $corner: no net $name in the database"
    }
    set queue [list $net]
    set seen [dict create [get_full_name $net] 1]
    set found 0
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        foreach pin [get_pins -quiet -of_objects $current -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            set cell_name [get_full_name $cell]
            if {[dict exists $registers $cell_name]} {
                dict set sinks $cell_name $name
                incr found
                continue
            }
            set master [get_lib_cells -quiet -of_objects $cell]
            set passes [expr {[llength $master] == 1 && ([get_property $master is_buffer] || [get_property $master is_inverter]
                || [string match *lgcp* [get_name $master]])}]
            if {!$passes} {
                lappend others "[get_full_name $pin] ([get_property $cell ref_name])"
                continue
            }
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                set next [get_nets -quiet -of_objects $output]
                if {[llength $next] == 1 && ![dict exists $seen [get_full_name $next]]} {
                    dict set seen [get_full_name $next] 1
                    lappend queue $next
                }
            }
        }
    }
    puts "TAP $mode $corner: $name reaches $found registers"
    if {$found == 0} {
        tap_fail "$mode $corner: $name clocks no register"
    }
}
foreach load $others {
    puts "TAP $mode $corner: load not followed $load"
}

set faults 0

# HOLD
# Worst hold or removal slack into each register behind the tapped nets, at the
# fast corner. A register without a hold check is listed but not judged.
if {$corner eq "fast"} {
    set judged 0
    set worst none
    foreach cell_name [lsort [dict keys $sinks]] {
        set slack none
        foreach path [find_timing_paths -path_delay min -to [dict get $registers $cell_name] -group_path_count 100] {
            set value [sta::time_sta_ui [$path slack]]
            if {$slack eq "none" || $value < $slack} {
                set slack $value
            }
        }
        if {$slack eq "none"} {
            puts [format "TAP %-5s %-4s hold %9s  %s  no hold check" $mode $corner - $cell_name]
            continue
        }
        incr judged
        if {$worst eq "none" || $slack < $worst} {
            set worst $slack
        }
        set verdict [expr {$slack >= $margin ? "ok" : "FAIL"}]
        if {$verdict eq "FAIL"} {
            incr faults
        }
        puts [format "TAP %-5s %-4s hold %9.4f  %s  %s" $mode $corner $slack $cell_name $verdict]
    }
    if {$judged == 0} {
        puts "TAP FAIL $mode $corner: no register behind [join $tapped {, }] has a hold check"
        incr faults
    } else {
        puts [format "TAP %s %s: worst hold slack %.4f ns over %d registers, margin %.4f ns" $mode $corner $worst $judged $margin]
    }
}

# ARRIVAL
# In the functional mode the used spare flops must be clocked within the spread
# of the core-domain registers of the register port and the global registers.
if {$mode eq "func"} {
    set used {}
    foreach line [tap_read_lines $::env(TAP_SPARES)] {
        set name [tap_plain [lindex [split [string trim $line]] 0]]
        if {[dict exists $registers $name]} {
            lappend used $name
        }
    }
    set block {}
    foreach cell [all_registers -clock clk_core -edge_triggered] {
        set name [get_full_name $cell]
        if {[regexp $block_pattern $name] && $name ni $used} {
            lappend block [get_property [get_pins -of_objects $cell -filter "is_register_clock == 1"] arrival_max_rise]
        }
    }
    if {[llength $block] == 0} {
        tap_fail "$mode $corner: no clk_core register matches $block_pattern"
    }
    set low [tcl::mathfunc::min {*}$block]
    set high [tcl::mathfunc::max {*}$block]
    puts [format "TAP %s %s: %d block registers clocked from %.4f to %.4f ns" $mode $corner [llength $block] $low $high]
    if {[llength $used] == 0} {
        puts "TAP $mode $corner: no used spare is a register, so no arrival is compared"
    }
    foreach name [lsort $used] {
        set pin [get_pins -of_objects [dict get $registers $name] -filter "is_register_clock == 1"]
        set arrival [expr {[llength $pin] == 1 ? [get_property $pin arrival_max_rise] : "none"}]
        if {![string is double -strict $arrival] || abs($arrival) > 1e3} {
            puts "TAP FAIL $mode $corner: used spare $name has no clock arrival"
            incr faults
            continue
        }
        set verdict [expr {$arrival >= $low && $arrival <= $high ? "ok" : "FAIL"}]
        if {$verdict eq "FAIL"} {
            incr faults
        }
        puts [format "TAP %-5s %-4s arrival %8.4f  %s  %s" $mode $corner $arrival $name $verdict]
    }
}

if {$faults > 0} {
    tap_fail "$faults faults in $mode at $corner"
}
puts "TAP PASS $mode $corner"
