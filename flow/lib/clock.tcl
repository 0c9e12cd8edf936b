# CLOCK GATES AT THEIR BANKS
# Each clock gate moves to the centre of the registers that it clocks, so that
# its subtree, which toggles only while the bank loads, stays short, and the
# trunk carries the long way. Returns the number of gates moved.
proc rim_center_clock_gates {} {
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL" || $net eq ""} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend loads [[$iterm getInst] getLocation]
            }
        }
        if {![llength $loads]} continue
        rim_place_at_centre $inst $loads
        incr moved
    }
    return $moved
}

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

# CLOCK NETS
proc rim_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The polarity of a clock net against its port through buffers and inverters
# alone: 0 or 1, or -1 behind anything else, so that a tap never lands behind a
# clock gate.
proc rim_clock_polarity {net port} {
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq $port ? $inverted : -1}]
        }
        set driver [rim_net_driver $net]
        if {$driver eq ""} {
            return -1
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[regexp {^sg13g2_inv_} $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![regexp {^sg13g2_buf_} $master]} {
            return -1
        }
        set net [[$cell findITerm A] getNet]
        if {$net eq "NULL" || $net eq ""} {
            return -1
        }
    }
    return -1
}

# The clock nets of POLARITY against PORT (0 for ungated) with room under the
# fanout limit, each with its driver, its sinks and the driver's arrival.
proc rim_clock_nets {port max_fanout {polarity 0}} {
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
        if {$driver eq "" || $sinks >= $max_fanout || [rim_clock_polarity $net $port] != $polarity} continue
        set arrival [get_property [get_pins [rim_plain_name [$driver getInst]]/[[$driver getMTerm] getName]] arrival_max_rise]
        lappend nets [list $net $driver $sinks $arrival]
    }
    return $nets
}

# A clock buffer of its own: MASTER named NAME, fed from INPUT, placed at X Y
# (dbu), driving a new clock net. Returns the buffer.
proc rim_add_clock_buffer {master_name name input x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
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

# LAUNCH REGISTERS
# A macro's launch registers are the registers whose outputs reach its data,
# address and control inputs. Their clocks must lag the macro's, which holds
# the macro's 0.37 ns hold at the fast corner.
proc rim_launch_registers {macro} {
    set name [rim_plain_name $macro]
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input && is_clock == 0"]
    set registers [dict create]
    foreach pin [get_fanin -to $inputs -startpoints_only] {
        set owner [get_cells -of_objects $pin]
        if {[get_full_name $owner] eq $name || ![get_property $pin is_clock]} continue
        dict set registers [get_full_name $owner] 1
    }
    return [dict keys $registers]
}

# The earliest clock arrival of a list of register names.
proc rim_first_clock {names} {
    return [tcl::mathfunc::min {*}[lmap name $names {
        get_property [get_pins $name/CLK] arrival_max_rise}]]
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
# gains. Returns the report lines: pin, net, distance and both arrivals.
proc rim_hang_macro_clocks {pins port max_fanout lead_cost margin window buffer_master} {
    set block [ord::get_db_block]
    set nets [rim_clock_nets $port $max_fanout]
    set macros [dict create]
    foreach iterm $pins {
        dict lappend macros [[$iterm getInst] getName] $iterm
    }
    set report {}
    dict for {name macro_pins} $macros {
        set macro [[lindex $macro_pins 0] getInst]
        set registers [lmap register [concat [rim_read_registers $macro A] [rim_read_registers $macro B]] {
            rim_plain_name $register}]
        set launch [rim_launch_registers $macro]
        if {![llength $registers] || ![llength $launch]} {
            error "[rim_plain_name $macro] has no read or no launch register"
        }
        set target [rim_first_clock [concat $registers $launch]]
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
        # A net more than $window ns earlier than needed is taken only where
        # no other comes, because an SRAM clocked far ahead of its channel's
        # registers widens the spread that the top's clock check holds.
        set best -1
        for {set index 0} {$index < [llength $nets]} {incr index} {
            lassign [lindex $nets $index] net driver sinks arrival
            if {$sinks >= $max_fanout || $arrival > $target - $margin} continue
            lassign [[$driver getInst] getLocation] driver_x driver_y
            set distance [rim_microns [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
            set cost [expr {$distance + $lead_cost * ($target - $arrival)}]
            if {$arrival < $target - $margin - $window} {
                set cost [expr {$cost + 1e6}]
            }
            if {$best < 0 || $cost < $best_cost} {
                set best $index
                set best_cost $cost
                set best_distance $distance
            }
        }
        if {$best < 0} {
            error "no clock net comes $margin ns before the read and launch registers of [rim_plain_name $macro]"
        }
        lassign [lindex $nets $best] net driver sinks arrival
        lset nets $best 2 [expr {$sinks + 1}]

        # A buffer of the macro's own beside its pins keeps their slew low
        # however far the tree net runs.
        set buffer_name "macro_clock_[regsub -all {[^A-Za-z0-9]+} [rim_plain_name $macro] _]"
        set buffer [rim_add_clock_buffer $buffer_master $buffer_name $net $x $y]
        foreach iterm $macro_pins {
            $iterm connect [[$buffer findITerm X] getNet]
        }
        lappend report [list $macro $macro_pins $registers $launch $net $best_distance $arrival]
    }
    return $report
}

# The arrival at each macro clock pin against the earliest of its read
# registers (lead) and of its launch registers (lag), as report lines; a pin
# that comes later than either fails the stage.
proc rim_check_macro_clocks {report} {
    set lines {}
    set late 0
    foreach entry $report {
        lassign $entry macro macro_pins registers launch net distance
        set read_first [rim_first_clock $registers]
        set launch_first [rim_first_clock $launch]
        foreach iterm $macro_pins {
            set pin [get_pins [rim_plain_name $macro]/[[$iterm getMTerm] getName]]
            set arrival [get_property $pin arrival_max_rise]
            set slew [get_property $pin slew_max]
            lappend lines [format "%s/%s from %s %.1f um: arrival %.3f ns, lead %.3f ns over read registers, lag %.3f ns of launch registers, slew %.3f ns" \
                [rim_plain_name $macro] [[$iterm getMTerm] getName] [$net getName] $distance $arrival \
                [expr {$read_first - $arrival}] [expr {$launch_first - $arrival}] $slew]
            if {$arrival > min($read_first, $launch_first)} {
                incr late
            }
        }
    }
    if {$late} {
        error "$late macro clock pins come after their read or launch registers:\n[join $lines \n]"
    }
    return $lines
}

# PARTITION CLOCK TAPS
# A partition pin by its name (u_ch0/clk_core).
proc rim_pin_iterm {pin_name} {
    lassign [split $pin_name /] inst_name term_name
    return [[[ord::get_db_block] findInst $inst_name] findITerm $term_name]
}

# The mean of a pin's shapes (dbu).
proc rim_pin_location {pin_name} {
    lassign [[rim_pin_iterm $pin_name] getAvgXY] found x y
    if {!$found} {
        error "$pin_name has no pin shape"
    }
    return [list $x $y]
}

# The buffer or inverter that drives a pin's net.
proc rim_tap_buffer {pin_name} {
    set buffer [[rim_net_driver [[rim_pin_iterm $pin_name] getNet]] getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$buffer getMaster] getName]]} {
        error "$pin_name is not driven by a tree buffer"
    }
    return $buffer
}

# The tree builder leaves a partition's clock pin off its target by up to
# 0.46 ns (u_ch2, whose pin lies 800 um beyond the hub's rows). Each pin keeps
# the last buffer that the tree gave it, copied where that buffer also drives
# other loads, and that buffer takes its input from the ungated tree net that
# brings the pin nearest its target. The buffer either moves beside the net's
# driver, so that the net gains no long wire and the hub registers behind it
# keep their time, or, where its own wire to the pin would grow by more than
# 15% and the pin's slew with it, stays and draws a wire from the net, which
# costs $tap_cost ns a micron besides. Wire is counted at $wire_delay ns a
# micron. TARGETS maps each pin to its aim; pins are taken in its order, each
# on the timing that the ones before it left.
proc rim_retap_clock_pins {port targets max_fanout wire_delay tap_cost} {
    set report {}
    dict for {pin_name target} $targets {
        set iterm [rim_pin_iterm $pin_name]
        lassign [rim_pin_location $pin_name] pin_x pin_y
        set pin_net [$iterm getNet]
        set buffer [rim_tap_buffer $pin_name]
        if {[llength [$pin_net getITerms]] > 2} {
            lassign [$buffer getLocation] x y
            set buffer [rim_add_clock_buffer [[$buffer getMaster] getName] clock_tap_[[$iterm getInst] getName] \
                [[$buffer findITerm A] getNet] $x $y]
            $iterm disconnect
            $iterm connect [[$buffer findITerm X] getNet]
            set pin_net [$iterm getNet]
            estimate_parasitics -placement
        }

        # The buffer's delay to the pin, less its wire's share.
        lassign [$buffer getLocation] x y
        set pin_wire [rim_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
        set delay [expr {[get_property [get_pins $pin_name] arrival_max_rise] \
            - [get_property [get_pins [rim_plain_name $buffer]/A] arrival_max_rise] - $wire_delay * $pin_wire}]
        set longest [expr {1.15 * max(400.0, $pin_wire)}]
        set input [$buffer findITerm A]
        set old_net [$input getNet]
        set polarity [rim_clock_polarity $old_net $port]
        set best ""
        foreach candidate [rim_clock_nets $port $max_fanout $polarity] {
            lassign $candidate net driver sinks arrival
            if {$net eq $pin_net || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} continue
            lassign [[$driver getInst] getLocation] net_x net_y
            set moved_wire [rim_microns [expr {abs($net_x - $pin_x) + abs($net_y - $pin_y)}]]
            if {$moved_wire <= $longest} {
                set aim [expr {$arrival + $delay + $wire_delay * $moved_wire}]
                set cost [expr {abs($aim - $target)}]
                set place [list $net_x $net_y]
                set tap_wire 0.0
            } else {
                set tap_wire [rim_microns [expr {abs($net_x - $x) + abs($net_y - $y)}]]
                set aim [expr {$arrival + $delay + $wire_delay * ($tap_wire + $pin_wire)}]
                set cost [expr {abs($aim - $target) + $tap_cost * $tap_wire}]
                set place [list $x $y]
            }
            if {$best eq "" || $cost < $best_cost} {
                set best $net
                set best_cost $cost
                set best_aim $aim
                set best_place $place
                set best_tap $tap_wire
            }
        }
        if {$best ne $old_net} {
            $input disconnect
            $input connect $best
            $buffer setLocation {*}$best_place
            rim_prune_branch $old_net
            estimate_parasitics -placement
        }
        lappend report [format "%s through %s from %s, %.0f um of tap wire, aim %.3f ns, target %.3f ns" \
            $pin_name [rim_plain_name $buffer] [$best getName] $best_tap $best_aim $target]
    }
    return $report
}

# ONE TAP NET FOR THE PARTITION PINS
# The tree net that most of PINS take their tap buffers from (the driver of
# each pin's net). Ties go to the earlier pin in PINS.
proc rim_common_tap_net {pins} {
    set block [ord::get_db_block]
    set counts [dict create]
    foreach pin_name $pins {
        set net [[[rim_tap_buffer $pin_name] findITerm A] getNet]
        dict incr counts [$net getName]
    }
    set best ""
    dict for {name count} $counts {
        if {$best eq "" || $count > $best_count} {
            set best $name
            set best_count $count
        }
    }
    return [$block findNet $best]
}

# Moves the tap buffer of each pin in PINS onto NET, beside NET's driver (the
# detailed placer then finds it a site), and prunes the branch that it leaves.
# A tap keeps its polarity, so NET must have the polarity of the net it leaves.
proc rim_share_tap_net {port pins net} {
    lassign [[[rim_net_driver $net] getInst] getLocation] x y
    set report {}
    foreach pin_name $pins {
        set buffer [rim_tap_buffer $pin_name]
        set input [$buffer findITerm A]
        set old_net [$input getNet]
        if {$old_net eq $net} continue
        if {[rim_clock_polarity $old_net $port] != [rim_clock_polarity $net $port]} {
            error "$pin_name: [$net getName] has the other polarity than [$old_net getName]"
        }
        set old_name [$old_net getName]
        $input disconnect
        $input connect $net
        $buffer setLocation $x $y
        rim_prune_branch $old_net
        lappend report "$pin_name through [rim_plain_name $buffer] moves from $old_name to [$net getName]"
    }
    return $report
}

# Sizes the driver of the shared tap NET, within its kind (inverter or buffer,
# x1 to x16), for the pins' aim: the partition's registers, at the pin's
# arrival plus the insertion delay that the partition's timing VIEW gives at
# the pin's slew, against the hub registers' mean arrival. Each size is judged
# by the pins whose own wire is under REACH um, since the placement estimate of
# a longer pin net is not to be trusted (r13: 0.15 ns off at 835 um), and a
# size whose slew at NET's loads passes MAX_SLEW is not taken.
proc rim_size_tap_driver {port pins net view reach max_slew} {
    set driver [[rim_net_driver $net] getInst]
    if {![regexp {^(sg13g2_(?:inv|buf)_)[0-9]+$} [[$driver getMaster] getName] -> family]} {
        error "[$driver getName] is no inverter or buffer"
    }
    set near {}
    foreach pin_name $pins {
        lassign [rim_pin_location $pin_name] pin_x pin_y
        lassign [[rim_tap_buffer $pin_name] getLocation] x y
        if {[rim_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]] < $reach} {
            lappend near $pin_name
        }
    }
    if {![llength $near]} {
        error "no partition pin lies within $reach um of its tap"
    }
    set report {}
    set best ""
    foreach size {1 2 4 8 16} {
        set master [[ord::get_db] findMaster $family$size]
        if {$master eq "NULL" || $master eq ""} continue
        $driver swapMaster $master
        estimate_parasitics -placement
        set slew 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set pin [get_pins [rim_plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]]
            set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        }
        set sum 0.0
        foreach pin_name $near {
            set pin [get_pins $pin_name]
            set term [lindex [split $pin_name /] end]
            set sum [expr {$sum + [get_property $pin arrival_max_rise] \
                + [rim_insertion_delay $view $term [get_property $pin slew_max_rise]]}]
        }
        set hub [rim_register_mean $port]
        set miss [expr {$sum / [llength $near] - $hub}]
        lappend report [format "%s%d: near partitions' registers %+.3f ns against the hub's %.3f ns, slew %.3f ns at the taps" \
            $family $size $miss $hub $slew]
        if {$slew <= $max_slew && ($best eq "" || abs($miss) < abs($best_miss))} {
            set best $master
            set best_miss $miss
        }
    }
    if {$best eq ""} {
        error "no size of [$driver getName] keeps the slew at its taps within $max_slew ns"
    }
    $driver swapMaster $best
    lappend report "[$driver getName] takes [$best getName]"
    return $report
}

# Repair would size a tap's buffer or rebuffer its wires for the hub's paths,
# which moves the pin off its target, so both are kept as they stand.
proc rim_keep_clock_taps {pins} {
    foreach pin_name $pins {
        set buffer [rim_tap_buffer $pin_name]
        $buffer setDoNotTouch 1
        [[rim_pin_iterm $pin_name] getNet] setDoNotTouch 1
        [[$buffer findITerm A] getNet] setDoNotTouch 1
    }
}

# A tree net left without loads goes, with every buffer above it that drove
# nothing else.
proc rim_prune_branch {net} {
    while {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        set cell [[lindex [$net getITerms] 0] getInst]
        if {![regexp {^sg13g2_(buf|inv)_} [[$cell getMaster] getName]]} break
        set upstream [[$cell findITerm A] getNet]
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
        set net $upstream
    }
}

# The mean clock arrival at a clock's own registers, blocks left out.
proc rim_register_mean {clock} {
    set sum 0.0
    set count 0
    foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock == 1"] {
        if {[get_property [get_cells -of_objects $pin] is_macro]} continue
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    if {!$count} {
        error "no register on $clock"
    }
    return [expr {$sum / $count}]
}

# A partition's insertion delay from its timing view (max_clock_tree_path of
# PIN, rising), at a clock slew, between the table's points. Each table is
# read once a session and kept by view and pin, so a view rewritten later in
# the same session is not seen.
set ::rim_insertion_tables [dict create]

proc rim_insertion_delay {lib pin slew} {
    if {![dict exists $::rim_insertion_tables $lib $pin]} {
        dict set ::rim_insertion_tables $lib $pin [rim_read_insertion_table $lib $pin]
    }
    lassign [dict get $::rim_insertion_tables $lib $pin] xs ys
    for {set i 0} {$i < [llength $xs] - 2 && $slew > [lindex $xs [expr {$i + 1}]]} {incr i} {}
    lassign [lrange $xs $i [expr {$i + 1}]] x0 x1
    lassign [lrange $ys $i [expr {$i + 1}]] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# The slew index and insertion values of PIN's max_clock_tree_path in LIB.
proc rim_read_insertion_table {lib pin} {
    set channel [open $lib]
    set text [read $channel]
    close $channel
    if {![regexp -indices [string map [list PIN $pin] {pin\s*\(\s*"?PIN"?\s*\)}] $text where]
            || ![regexp -start [lindex $where 0] {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"} \
            $text -> template values]} {
        error "$lib has no max_clock_tree_path on $pin"
    }
    if {![regexp [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]+)"}] $text -> index]} {
        error "$lib has no table template $template"
    }
    return [list [split $index ,] [split $values ,]]
}

# POWER RECOVERY
# The cells that recovery must leave as they are: hold cells, which it would
# take for repair buffers, and the cells on paths into SRAM inputs, whose
# delay holds the macros' 0.37 ns hold. Cells already kept are left out.
proc rim_recovery_exclusions {} {
    set block [ord::get_db_block]
    set kept [dict create]
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch]} continue
        if {[string match hold* [$inst getName]] || [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
            dict set kept [$inst getName] $inst
        }
    }
    foreach macro [$block getInsts] {
        if {![string match RM_IHPSG13_* [[$macro getMaster] getName]]} continue
        set inputs [get_pins -of_objects [get_cells [rim_plain_name $macro]] -filter "direction == input && is_clock == 0"]
        foreach cell [get_fanin -to $inputs -only_cells] {
            set inst [$block findInst [get_full_name $cell]]
            if {$inst eq "NULL" || $inst eq "" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
            dict set kept [$inst getName] $inst
        }
    }
    return [dict values $kept]
}
