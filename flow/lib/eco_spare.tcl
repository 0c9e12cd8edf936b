# METAL-ONLY ECO ON SPARE CELLS
# The edit and route of a metal-only change of a routed top, kept from release
# 2.1 for the next such change. A change's own script sources the level's
# setup, this file, flow/lib/eco.tcl and flow/lib/antenna.tcl, and calls
# eco_edit and then, in a session of its own, eco_route. The plan, plan.tcl in
# the ECO's folder, is written by scripts/eco_plan.py: it sets eco_cells,
# eco_moves, eco_clock_buffer and eco_flops.

# TOUCHED NETS
# Every net that the edit changes goes on the list with its kind, in the order
# met; the route takes only these.
set ::touched [dict create]

# A net that loses a pin is listed as tie or split whatever it gained before,
# since its wires must go; a net that only gains pins keeps its first kind.
proc eco_touch {net kind} {
    set name [string map {\\ {}} [$net getName]]
    if {$kind in {tie split} || ![dict exists $::touched $name]} {
        dict set ::touched $name $kind
    }
}

proc eco_write_touched {path} {
    set channel [open $path w]
    dict for {name kind} $::touched {
        puts $channel "$kind $name"
    }
    close $channel
}

proc eco_read_touched {path} {
    set found [dict create]
    set channel [open $path]
    foreach line [split [string trim [read $channel]] \n] {
        lassign $line kind name
        dict set found $name $kind
    }
    close $channel
    return $found
}

# A spare pin leaves its tie net, which is then routed again without it.
proc eco_rewire {iterm net kind} {
    set old [$iterm getNet]
    if {$old ne "NULL" && $old ne ""} {
        if {$old eq $net} {
            return
        }
        $old setDoNotTouch 0
        set driver [eco_driver $old]
        set tie [expr {$driver ne "" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
        eco_touch $old [expr {$tie ? "tie" : "split"}]
        $iterm disconnect
    }
    $iterm connect $net
    eco_touch $net $kind
}

# CLOCK TAP
# Candidates are clk_core tree nets that buffers alone lead back to the port
# and that feed clock gates, so that the new gate is clocked whatever bank is
# enabled. Each is tried in turn, and the one that puts the new flops nearest
# the register block's mean arrival, inside its spread, is kept.
proc eco_ungated {net port} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq $port}]
        }
        set driver [eco_driver $net]
        if {$driver eq ""} {
            return 0
        }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
    }
    return 0
}

proc eco_tap_candidates {buffer reach levels} {
    lassign [$buffer getLocation] bx by
    set feeding [dict create]
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "CLOCK" || ![eco_ungated $net clk_core]} continue
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK"} {
                dict set feeding [$net getName] $net
            }
        }
    }
    # Nets up to a few stages above those feed the same gates through the tree.
    set pending [dict values $feeding]
    for {set level 0} {$level < $levels} {incr level} {
        set above {}
        foreach net $pending {
            set driver [eco_driver $net]
            if {$driver eq ""} continue
            set upper [[[$driver getInst] findITerm A] getNet]
            if {$upper eq "NULL" || [llength [$upper getBTerms]]} continue
            if {![dict exists $feeding [$upper getName]]} {
                dict set feeding [$upper getName] $upper
                lappend above $upper
            }
        }
        set pending $above
    }
    set found {}
    foreach net [dict values $feeding] {
        set nearest 1e12
        foreach iterm [$net getITerms] {
            lassign [[$iterm getInst] getLocation] x y
            set nearest [expr {min($nearest, abs($x - $bx) + abs($y - $by))}]
        }
        if {$nearest <= [rim_dbu $reach]} {
            lappend found [list $nearest $net]
        }
    }
    return [lmap entry [lsort -real -index 0 $found] {lindex $entry 1}]
}

proc eco_block_arrivals {pattern} {
    set arrivals {}
    foreach pin [get_pins -of_objects [all_registers -clock clk_core -edge_triggered] -filter "is_clock == 1"] {
        if {![regexp $pattern [get_full_name $pin]]} continue
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    return $arrivals
}

# PLAN
# The plan names each used spare, its new connections and the register
# pins that move to the cones' outputs; scripts/eco_plan.py writes it.
proc eco_reference {reference} {
    lassign $reference kind name role
    switch -- $kind {
        new {
            return [list [eco_new_net $name] new]
        }
        old {
            return [list [eco_net $name] $role]
        }
        default {
            error "eco: reference $reference is not handled"
        }
    }
}

# EDIT
# The routed start's final.odb in folder start is edited from the plan; the
# figures, touched list and edited database go to the ECO's folder eco_out.
proc eco_edit {start eco_out} {
    rim_read_libraries
    read_db [file join $start final.odb]
    set ::rim_out $eco_out
    set ::block [ord::get_db_block]
    set block $::block
    rim_read_mode func
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    source [file join $eco_out plan.tcl]
    eco_index
    set ::new_nets [dict create]

    # SPARE CONNECTIONS
    foreach entry $eco_cells {
        lassign $entry name role connections
        set inst [eco_inst $name]
        if {![string match spare_c* $name]} {
            error "eco: $name is no spare"
        }
        $inst setDoNotTouch 0
        foreach {pin reference} $connections {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || $iterm eq ""} {
                error "eco: $name has no pin $pin"
            }
            if {$reference eq "clock"} continue
            lassign [eco_reference $reference] net kind
            eco_rewire $iterm $net $kind
        }
    }

    # REGISTER PINS MOVED TO THE CONES
    foreach move $eco_moves {
        lassign $move name pin net_name
        set iterm [[eco_inst $name] findITerm $pin]
        eco_rewire $iterm [eco_new_net $net_name] new
    }

    # CLOCK TAP
    set buffer [eco_inst $eco_clock_buffer]
    set input [$buffer findITerm A]
    set block_arrivals [eco_block_arrivals {^u_(global_regs|reg_port)\.}]
    set low [tcl::mathfunc::min {*}$block_arrivals]
    set high [tcl::mathfunc::max {*}$block_arrivals]
    set mean [eco_mean $block_arrivals]
    puts [format "ECO register block: %d clock pins, arrival %.3f to %.3f ns, mean %.3f ns" \
        [llength $block_arrivals] $low $high $mean]
    set tie [$input getNet]
    $tie setDoNotTouch 0
    set best ""
    foreach net [lrange [eco_tap_candidates $buffer 250.0 3] 0 23] {
        $input disconnect
        $input connect $net
        estimate_parasitics -placement
        set arrivals {}
        foreach flop $eco_flops {
            lappend arrivals [get_property [get_pins $flop/CLK] arrival_max_rise]
        }
        set first [tcl::mathfunc::min {*}$arrivals]
        set last [tcl::mathfunc::max {*}$arrivals]
        set inside [expr {$first >= $low && $last <= $high}]
        set error [expr {abs([eco_mean $arrivals] - $mean)}]
        puts [format "ECO tap %-32s new flops %.3f to %.3f ns%s" [$net getName] $first $last \
            [expr {$inside ? "" : ", outside the block's spread"}]]
        if {$inside && ($best eq "" || $error < [lindex $best 1])} {
            set best [list $net $error $first $last]
        }
    }
    $input disconnect
    $input connect $tie
    if {$best eq ""} {
        error "eco: no clock tap puts the new flops inside the register block's spread"
    }
    lassign $best tap error first last
    eco_rewire $input $tap clock
    rim_figure eco_clock_tap [$tap getName]
    rim_figure eco_new_flop_arrival_ns [format "%.3f %.3f" $first $last]
    rim_figure eco_block_arrival_ns [format "%.3f %.3f" $low $high]

    foreach entry $eco_cells {
        [eco_inst [lindex $entry 0]] setDoNotTouch 1
    }
    foreach net [dict keys $::touched] {
        set kind [dict get $::touched $net]
        if {$kind eq "tie"} {
            [eco_net $net] setDoNotTouch 1
        }
    }

    rim_figure eco_spares_used [llength $eco_cells]
    rim_figure eco_touched_nets [dict size $::touched]
    foreach kind {new tie split tap clock reset scan_enable test_enable} {
        rim_figure eco_touched_$kind [llength [lsearch -all -exact [dict values $::touched] $kind]]
    }
    eco_write_touched [file join $eco_out touched_nets.txt]
    write_db [file join $eco_out edited.odb]
    write_def [file join $eco_out edited.def]
}

# Only the touched nets are routed. Every other net's wires are held as fixed
# for the route, which keeps the router from moving them to make way, and are
# plain routed wires again before the database is saved. Nets that lose a pin
# or are new are routed whole; nets that only gain pins keep their wires and
# get a branch. No cell is added: the router's timing repeaters stay off, and
# antennas are mended by bridges to a higher layer alone.
proc eco_route {eco_out} {
    set ::rim_out $eco_out
    rim_read_libraries
    read_db [file join $eco_out edited.odb]
    set ::block [ord::get_db_block]
    set block $::block
    set_routing_layers -signal $::rim_min_layer-$::rim_max_layer
    rim_set_adjustments
    set ::touched [eco_read_touched [file join $eco_out touched_nets.txt]]
    eco_index
    set held {}
    foreach net [$block getNets] {
        set name [string map {\\ {}} [$net getName]]
        if {[dict exists $::touched $name] || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        if {[$net getWireType] ne "ROUTED"} {
            error "eco: $name has [$net getWireType] wires, where the start has only routed ones"
        }
        $net setWireType FIXED
        lappend held $net
    }
    set destroyed 0
    global_route -start_incremental
    dict for {name kind} $::touched {
        set net [eco_net $name]
        if {$kind in {tie split} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    global_route -end_incremental
    rim_tool_route_no_cells -bottom_routing_layer $::rim_min_layer -top_routing_layer $::rim_max_layer \
        -output_drc [file join $eco_out route_drc.rpt]
    foreach net $held {
        $net setWireType ROUTED
    }
    rim_figure eco_nets_held [llength $held]
    rim_figure eco_wires_destroyed $destroyed
    rim_figure eco_wiring_faults [rim_tool_wiring_faults]
    set check_report [file join $eco_out check_drc.rpt]
    drt::check_drc -output_file $check_report
    rim_count_drc eco_check_drc_violations $check_report
    rim_figure eco_antenna_violations [check_antennas -report_file [file join $eco_out antenna.rpt]]
    write_db [file join $eco_out final.odb]
    write_def [file join $eco_out final.def]
}
