# MACRO CLOCK PINS
# The tree builder gives macro clock pins short branches of their own, so the
# SRAMs were clocked about 1 ns ahead of the flops. Their clock pins are taken
# off the clock before the tree is built and hung on it afterwards.
proc rim_detach_macro_clocks {clock_net_name} {
    set block [ord::get_db_block]
    set net [$block findNet $clock_net_name]
    if {$net eq "NULL" || $net eq ""} {
        error "clock net $clock_net_name not found"
    }
    set detached {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock]} continue
        lappend detached $iterm
        $iterm disconnect
    }
    return $detached
}

# A clock net qualifies only if buffers alone lead back to the clock port, so a
# macro never lands behind a clock gate.
proc rim_ungated {net port} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq $port}]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set cell [$driver getInst]
        if {![regexp {^sg13g2_buf_} [[$cell getMaster] getName]]} {
            return 0
        }
        set net [[$cell findITerm A] getNet]
        if {$net eq "NULL" || $net eq ""} {
            return 0
        }
    }
    return 0
}

# READ REGISTERS
# A macro port's read registers are the flops whose data input its DOUT pins
# drive, directly or through buffers and inverters.
proc rim_read_registers {macro side} {
    set registers [dict create]
    foreach iterm [$macro getITerms] {
        if {![string match "${side}_DOUT*" [[$iterm getMTerm] getName]]} continue
        set pending [list [$iterm getNet]]
        while {[llength $pending]} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            if {$net eq "NULL" || $net eq ""} continue
            foreach load [$net getITerms] {
                if {[$load isOutputSignal]} continue
                set inst [$load getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^sg13g2_s?dfrbp} $master] && [[$load getMTerm] getName] eq "D"} {
                    dict set registers [$inst getName] $inst
                } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal]} {
                            lappend pending [$output getNet]
                        }
                    }
                }
            }
        }
    }
    return [dict values $registers]
}

# Each read register goes beside its DOUT pin, just outside the macro's halo,
# held there (FIRM) through timing-driven placement so that no buffer goes on
# the read data. Port B's registers, the functional read of a two-port macro,
# take the row nearest the macro and port A's the next one.
proc rim_place_read_registers {halo} {
    set block [ord::get_db_block]
    set held {}
    set farthest 0.0
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        set box [$macro getBBox]
        set two_port [expr {[$macro findITerm B_CLK] ne "NULL" && [$macro findITerm B_CLK] ne ""}]
        foreach iterm [$macro getITerms] {
            if {![regexp {^([AB])_DOUT} [[$iterm getMTerm] getName] -> side]} continue
            lassign [$iterm getAvgXY] found x y
            set net [$iterm getNet]
            if {!$found || $net eq "NULL" || $net eq ""} continue
            set row [expr {$two_port && $side eq "A" ? 1 : 0}]
            set offset [rim_dbu [expr {$halo + $row * $::rim_row_height}]]
            if {$y - [$box yMin] < [$box yMax] - $y} {
                set target_y [expr {[$box yMin] - $offset - [rim_dbu $::rim_row_height]}]
            } else {
                set target_y [expr {[$box yMax] + $offset}]
            }
            foreach load [$net getITerms] {
                set inst [$load getInst]
                if {![regexp {^sg13g2_s?dfrbp} [[$inst getMaster] getName]] || [[$load getMTerm] getName] ne "D"} continue
                $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $target_y
                $inst setPlacementStatus FIRM
                lappend held $inst
                set farthest [expr {max($farthest, abs($target_y - $y))}]
            }
        }
    }
    return [list $held [rim_microns $farthest]]
}

# MACRO CLOCKS AHEAD OF THEIR READ REGISTERS
# Each macro clock pin hangs on an ungated clock net with room under the
# fanout limit whose driver's arrival comes before every read register of that
# port, so that the read path keeps its full cycle and hold into the macro
# gains. Returns the report
# lines: pin, net, distance and both arrivals.
proc rim_clock_nets {port max_fanout} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                incr sinks
            }
        }
        if {$driver eq "" || $sinks >= $max_fanout || ![rim_ungated $net $port]} continue
        set arrival [get_property [get_pins [rim_plain_name [$driver getInst]]/[[$driver getMTerm] getName]] arrival_max_rise]
        lappend nets [list $net $driver $sinks $arrival]
    }
    return $nets
}

proc rim_hang_macro_clocks {pins port max_fanout lead_cost margin buffer_master} {
    set block [ord::get_db_block]
    set nets [rim_clock_nets $port $max_fanout]
    set master [[ord::get_db] findMaster $buffer_master]
    set macros [dict create]
    foreach iterm $pins {
        dict lappend macros [[$iterm getInst] getName] $iterm
    }
    set report {}
    dict for {name macro_pins} $macros {
        set macro [[lindex $macro_pins 0] getInst]
        set registers [concat [rim_read_registers $macro A] [rim_read_registers $macro B]]
        if {![llength $registers]} {
            error "[rim_plain_name $macro] has no read register"
        }
        set target [tcl::mathfunc::min {*}[lmap register $registers {
            get_property [get_pins [rim_plain_name $register]/CLK] arrival_max_rise}]]
        set x 0
        set y 0
        foreach iterm $macro_pins {
            lassign [$iterm getAvgXY] found pin_x pin_y
            if {!$found} {
                error "[rim_plain_name $macro]/[[$iterm getMTerm] getName] has no pin shape"
            }
            incr x $pin_x
            incr y $pin_y
        }
        set x [expr {$x / [llength $macro_pins]}]
        set y [expr {$y / [llength $macro_pins]}]

        # Of the nets that come early enough, the one nearest to the pins, with
        # each nanosecond ahead of the target counted as $lead_cost um of wire.
        set best -1
        for {set index 0} {$index < [llength $nets]} {incr index} {
            lassign [lindex $nets $index] net driver sinks arrival
            if {$sinks >= $max_fanout || $arrival > $target - $margin} continue
            lassign [[$driver getInst] getLocation] driver_x driver_y
            set distance [rim_microns [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
            set cost [expr {$distance + $lead_cost * ($target - $arrival)}]
            if {$best < 0 || $cost < $best_cost} {
                set best $index
                set best_cost $cost
                set best_distance $distance
            }
        }
        if {$best < 0} {
            error "no clock net comes $margin ns before the read registers of [rim_plain_name $macro]"
        }
        lassign [lindex $nets $best] net driver sinks arrival
        lset nets $best 2 [expr {$sinks + 1}]

        # A buffer of the macro's own beside its pins keeps their slew low
        # however far the tree net runs.
        set buffer_name "macro_clock_[regsub -all {[^A-Za-z0-9]+} [rim_plain_name $macro] _]"
        set buffer [odb::dbInst_create $block $master $buffer_name]
        set macro_net [odb::dbNet_create $block "${buffer_name}_net"]
        $macro_net setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $macro_net
        foreach iterm $macro_pins {
            $iterm connect $macro_net
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend report [list $macro $macro_pins $registers $net $best_distance $arrival $target]
    }
    return $report
}

# The arrival at each macro clock pin against the earliest of its read
# registers, as report lines; a pin that comes later fails the stage.
proc rim_check_macro_clocks {report} {
    set lines {}
    set late 0
    foreach entry $report {
        lassign $entry macro macro_pins registers net distance net_arrival target
        set target [tcl::mathfunc::min {*}[lmap register $registers {
            get_property [get_pins [rim_plain_name $register]/CLK] arrival_max_rise}]]
        foreach iterm $macro_pins {
            set pin [get_pins [rim_plain_name $macro]/[[$iterm getMTerm] getName]]
            set arrival [get_property $pin arrival_max_rise]
            set slew [get_property $pin slew_max]
            lappend lines [format "%s/%s from %s %.1f um: arrival %.3f ns, read registers from %.3f ns, lead %.3f ns, slew %.3f ns" \
                [rim_plain_name $macro] [[$iterm getMTerm] getName] [$net getName] $distance $arrival $target [expr {$target - $arrival}] $slew]
            if {$arrival > $target} {
                incr late
            }
        }
    }
    if {$late} {
        error "$late macro clock pins come after their read registers:\n[join $lines \n]"
    }
    return $lines
}

# PARTITION CLOCK PADDING
# A partition whose clock pin the tree reaches early takes buffers in series
# at that pin, one at a time, until it arrives within tolerance of target.
# Returns the number of buffers added.
proc rim_pad_clock_pin {pin_name target tolerance buffer_master max_buffers} {
    set block [ord::get_db_block]
    lassign [split $pin_name /] inst_name term_name
    set iterm [[$block findInst $inst_name] findITerm $term_name]
    set master [[ord::get_db] findMaster $buffer_master]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        error "$pin_name has no pin shape"
    }
    set added 0
    while {[get_property [get_pins $pin_name] arrival_max_rise] < $target - $tolerance} {
        if {$added == $max_buffers} {
            error "$pin_name still arrives before [format %.3f [expr {$target - $tolerance}]] ns after $max_buffers buffers"
        }
        set name "clock_pad_${inst_name}_$added"
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        set upstream [$iterm getNet]
        $iterm disconnect
        [$buffer findITerm A] connect $upstream
        [$buffer findITerm X] connect $net
        $iterm connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr added
        estimate_parasitics -placement
    }
    return $added
}
