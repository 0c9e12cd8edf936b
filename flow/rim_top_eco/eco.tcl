source flow/rim_top/setup.tcl

# The release 1.0 top is the start; everything of the ECO goes to its own folder.
set rim_start [file join $rim_out final.odb]
set rim_start_chains [file join $rim_out scan_chains.txt]
set rim_out $::env(ECO_OUT)

define_corners {*}[dict keys $rim_corner_views]
dict for {corner views} $rim_corner_views {
    lassign $views cells channel
    read_liberty -corner $corner $platform/lib/$cells.lib
    read_liberty -corner $corner [file join $rim_channel_out $channel.lib]
}
set step $::env(ECO_STEP)
read_db [expr {$step eq "edit" ? $rim_start : [file join $rim_out edited.odb]}]
set ::clock_tree_built 1
rim_read_optimization_mode
set_routing_layers -signal $rim_min_layer-$rim_max_layer
rim_set_adjustments
set block [ord::get_db_block]
set eco_prefix eco11
set rim_eco_clock_buffer sg13g2_buf_4

# QUERIES
# Names in the database carry escapes before brackets; the plan's do not.
proc eco_index {} {
    set ::eco_insts {}
    foreach inst [$::block getInsts] {
        dict set ::eco_insts [rim_plain_name $inst] $inst
    }
    set ::eco_nets {}
    foreach net [$::block getNets] {
        dict set ::eco_nets [string map {\\ {}} [$net getName]] $net
    }
}

proc eco_inst {name} {
    if {![dict exists $::eco_insts $name]} {
        error "eco: no instance $name in the start database"
    }
    return [dict get $::eco_insts $name]
}

proc eco_net {name} {
    if {![dict exists $::eco_nets $name]} {
        error "eco: no net $name in the start database"
    }
    return [dict get $::eco_nets $name]
}

proc eco_is_fill {inst} {
    return [expr {[lsearch -exact $::rim_fill_cells [[$inst getMaster] getName]] >= 0}]
}

proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return ""
}

proc eco_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc eco_distance {iterm x y} {
    lassign [[$iterm getInst] getLocation] ix iy
    return [expr {abs($ix - $x) + abs($iy - $y)}]
}

# NEW CELLS AND NETS
proc eco_new_net {name} {
    if {![dict exists $::new_nets $name]} {
        set net [odb::dbNet_create $::block $name]
        if {$net eq "NULL"} {
            error "eco: cannot create net $name"
        }
        $net setSigType SIGNAL
        dict set ::new_nets $name $net
    }
    return [dict get $::new_nets $name]
}

proc eco_tie {value} {
    set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set pin [expr {$value ? "L_HI" : "L_LO"}]
    set name "${::eco_prefix}_tie_[dict size $::new_insts]"
    set tie [odb::dbInst_create $::block [rim_find_master $master] $name]
    dict set ::new_insts $name $tie
    set net [eco_new_net "${name}_net"]
    [$tie findITerm $pin] connect $net
    return $net
}

proc eco_connect {inst pin reference} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
        error "eco: [$inst getName] has no pin $pin"
    }
    set kind [lindex $reference 0]
    switch -- $kind {
        new {
            set net [eco_new_net [lindex $reference 1]]
        }
        old {
            set net [eco_net [lindex $reference 1]]
            if {[llength $reference] > 2} {
                dict set ::choices "[rim_plain_name $inst] $pin" [lrange $reference 1 end]
            }
        }
        tie {
            set net [eco_tie [lindex $reference 1]]
        }
        clock {
            dict set ::clock_pins "[rim_plain_name $inst] $pin" [lindex $reference 1]
            return
        }
        default {
            error "eco: reference $reference is not handled"
        }
    }
    $iterm connect $net
}

proc eco_create {entries} {
    foreach entry $entries {
        lassign $entry name master connections
        if {[dict exists $::eco_insts $name]} {
            error "eco: $name already exists in the start database"
        }
        set inst [odb::dbInst_create $::block [rim_find_master $master] [string map {[ \\[ ] \\]} $name]]
        if {$inst eq "NULL"} {
            error "eco: cannot create $name"
        }
        dict set ::new_insts $name $inst
        foreach {pin reference} $connections {
            eco_connect $inst $pin $reference
        }
    }
}

# PLACEMENT, CLOCK AND SCAN QUERIES
# A new cell's anchors are the old cells that it shares a net with, and its
# neighbours the new ones; a pin with a choice of many equal nets is left out.
proc eco_anchor_points {inst} {
    set points {}
    set neighbours {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set key "[rim_plain_name $inst] [[$iterm getMTerm] getName]"
        if {[dict exists $::choices $key] && [llength [dict get $::choices $key]] > 3} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst} continue
            if {[dict exists $::new_insts [rim_plain_name $cell]]} {
                lappend neighbours $cell
            } elseif {![$cell isBlock]} {
                lappend points [$cell getLocation]
            }
        }
    }
    return [list $points $neighbours]
}

proc eco_clock_leaves {port} {
    set leaves {}
    set pending [list [[$::block findBTerm $port] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        set sinks 0
        foreach iterm [eco_loads $net] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[$inst isBlock]} {
                set sinks -1000
            } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
                lappend pending [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
            } else {
                incr sinks
            }
        }
        if {$sinks > 0} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc eco_scan_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [list port [$bterm getName]]
        }
        set driver [eco_driver $net]
        set inst [$driver getInst]
        if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCD] ne ""} {
            return [list flop $inst]
        }
        set net [[$inst findITerm A] getNet]
    }
    error "eco: scan path to [[$iterm getInst] getName] is too deep"
}

# Every net of a clock's tree below its port, as {net driver}, leaving out the
# nets that reach a partition's clock pin.
proc eco_clock_nets {port} {
    set found {}
    set pending [list [[$::block findBTerm $port] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        set partition 0
        foreach iterm [eco_loads $net] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[$inst isBlock]} {
                set partition 1
            } elseif {[regexp {^sg13g2_buf_} $master]} {
                lappend pending [[$inst findITerm X] getNet]
            }
        }
        set driver [eco_driver $net]
        if {!$partition && $driver ne ""} {
            lappend found [list $net $driver]
        }
    }
    return $found
}

proc eco_mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# FILL
proc eco_overlaps {box others} {
    lassign $box x0 y0 x1 y1
    foreach other $others {
        lassign $other a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
            return 1
        }
    }
    return 0
}

# The edit step ends with the new cells placed and their nets routed, and
# writes that database before anything is extracted, which would drop the
# router's patches.
if {$step eq "edit"} {
    source [file join $rim_out patch.tcl]

    # START STATE
    eco_index
    set start_places {}
    set start_status {}
    set start_fill {}
    foreach inst [$block getInsts] {
        if {[eco_is_fill $inst]} {
            lappend start_fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
            continue
        }
        dict set start_places [$inst getName] [$inst getLocation]
        dict set start_status [$inst getName] [$inst getPlacementStatus]
    }
    set channel [open [file join $rim_out start_fill.txt] w]
    puts $channel [join $start_fill \n]
    close $channel
    remove_fillers
    global_route -start_incremental

    # NEW CELLS
    # Each new cell starts unconnected to the clock tree and with the first
    # (source) net of every set of equal nets; both are chosen once it is placed.
    set touched {}
    set new_insts {}
    set new_nets {}
    set choices {}
    set clock_pins {}

    eco_create $eco_cells
    eco_create $eco_clock_gates
    eco_create $eco_flops

    # GATED CLOCKS
    # As in the 1.0 tree, a clock gate drives its registers through a clock
    # buffer, never directly.
    foreach entry $eco_clock_gates {
        set gate [dict get $new_insts [lindex $entry 0]]
        set gated [[$gate findITerm GCLK] getNet]
        set name "${eco_prefix}_clkbuf_[dict size $new_insts]"
        set buffer [odb::dbInst_create $block [rim_find_master $rim_eco_clock_buffer] $name]
        dict set new_insts $name $buffer
        set leaf [eco_new_net "${name}_net"]
        foreach iterm [eco_loads $gated] {
            $iterm disconnect
            $iterm connect $leaf
        }
        [$buffer findITerm A] connect $gated
        [$buffer findITerm X] connect $leaf
    }

    # CHANGED REGISTERS
    set reconnected {}
    foreach entry $eco_reconnect {
        lassign $entry name pin reference
        set inst [eco_inst $name]
        set iterm [$inst findITerm $pin]
        dict set touched [[$iterm getNet] getName] 1
        $iterm disconnect
        eco_connect $inst $pin $reference
        lappend reconnected $inst
    }

    # DEAD LOGIC
    # Each cell that the plan removes may drive only other such cells by now.
    set removed {}
    set doomed {}
    foreach name $eco_remove {
        dict set doomed [eco_inst $name] 1
    }
    foreach name $eco_remove {
        set inst [eco_inst $name]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$iterm getIoType] ne "OUTPUT"} continue
            if {[llength [$net getBTerms]] > 0} {
                error "eco: $name drives the port of [$net getName]"
            }
            foreach load [eco_loads $net] {
                if {![dict exists $doomed [$load getInst]]} {
                    error "eco: $name still drives [[$load getInst] getName] on [$net getName]"
                }
            }
        }
    }
    foreach name $eco_remove {
        set inst [eco_inst $name]
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend nets $net
            }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        foreach net $nets {
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            } else {
                dict set touched [$net getName] 1
            }
        }
    }
    rim_figure eco_cells_removed [llength $removed]
    set channel [open [file join $rim_out removed_cells.txt] w]
    puts $channel [join $removed \n]
    close $channel

    # PLACEMENT TARGETS
    # A new cell goes to the mean of the cells that it shares a net with: fixed
    # pins of old cells once, and the other new cells as they settle.
    set core [$block getCoreArea]
    set all_points {}
    set anchors {}
    dict for {name inst} $new_insts {
        set anchor [eco_anchor_points $inst]
        dict set anchors $name $anchor
        lappend all_points {*}[lindex $anchor 0]
    }
    if {[llength $all_points] == 0} {
        error "eco: no new cell shares a net with an old one"
    }
    set sum_x 0
    set sum_y 0
    foreach point $all_points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set centre [list [expr {$sum_x / [llength $all_points]}] [expr {$sum_y / [llength $all_points]}]]
    set targets {}
    dict for {name inst} $new_insts {
        dict set targets $name $centre
    }
    for {set round 0} {$round < 30} {incr round} {
        dict for {name inst} $new_insts {
            lassign [dict get $anchors $name] points neighbours
            foreach cell $neighbours {
                lappend points [dict get $targets [rim_plain_name $cell]]
            }
            if {[llength $points] == 0} continue
            set sum_x 0
            set sum_y 0
            foreach point $points {
                set sum_x [expr {$sum_x + [lindex $point 0]}]
                set sum_y [expr {$sum_y + [lindex $point 1]}]
            }
            dict set targets $name [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
        }
    }

    # LEGALIZATION
    # Old cells are locked, so only the new ones take sites; no old cell may move.
    foreach inst [$block getInsts] {
        if {![dict exists $new_insts [rim_plain_name $inst]]} {
            $inst setPlacementStatus LOCKED
        }
    }
    dict for {name inst} $new_insts {
        lassign [dict get $targets $name] x y
        set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
        set y [expr {max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight]))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_status $name]} {
            $inst setPlacementStatus [dict get $start_status $name]
            if {[$inst getLocation] ne [dict get $start_places $name]} {
                error "eco: $name moved in legalization"
            }
        }
    }
    set displacement 0
    dict for {name inst} $new_insts {
        lassign [dict get $targets $name] x y
        lassign [$inst getLocation] px py
        set displacement [expr {max($displacement, abs($px - $x) + abs($py - $y))}]
    }
    rim_figure eco_max_displacement_um [format %.1f [rim_microns $displacement]]

    # EQUAL NETS
    # Among the nets that carry the same function (a register's output and its
    # buffered copies), each new pin takes the nearest one with room for a load.
    set max_fanout 8
    dict for {key candidates} $choices {
        lassign $key name pin
        set inst [dict get $new_insts $name]
        lassign [$inst getLocation] x y
        set best ""
        set best_distance ""
        foreach room {1 0} {
            foreach candidate $candidates {
                set net [eco_net $candidate]
                if {$room && [llength [eco_loads $net]] >= $max_fanout} continue
                foreach iterm [$net getITerms] {
                    if {[$iterm getInst] eq $inst} continue
                    set distance [eco_distance $iterm $x $y]
                    if {$best_distance eq "" || $distance < $best_distance} {
                        set best $net
                        set best_distance $distance
                    }
                }
            }
            if {$best ne ""} break
        }
        set iterm [$inst findITerm $pin]
        $iterm disconnect
        $iterm connect $best
    }

    # CLOCK
    # Each new clock pin joins the nearest leaf of the existing tree of its clock
    # that has a sink to spare; leaves are the nets that reach registers and gates.
    set clock_leaves {}
    dict for {key port} $clock_pins {
        lassign $key name pin
        if {![dict exists $clock_leaves $port]} {
            dict set clock_leaves $port [eco_clock_leaves $port]
        }
        set inst [dict get $new_insts $name]
        lassign [$inst getLocation] x y
        set best ""
        set best_distance ""
        foreach net [dict get $clock_leaves $port] {
            if {[llength [eco_loads $net]] >= $rim_cts_cluster_size} continue
            set distance [eco_distance [eco_driver $net] $x $y]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "eco: no leaf of $port has room for $name"
        }
        [$inst findITerm $pin] connect $best
        dict set touched [$best getName] 1
        rim_figure "eco_clock_leaf" "$name [$best getName] [format %.1f [rim_microns $best_distance]] um"
    }

    # SCAN
    # The new flops join the core-domain chain (16 or 17) that passes nearest,
    # between two flops of it, in the order of a shortest path between them.
    set chains {}
    set channel [open $rim_start_chains]
    foreach line [split [string trim [read $channel]] \n] {
        if {[lindex $line 0] eq "chain"} {
            dict set chains [lindex $line 1] $line
        }
    }
    close $channel
    set successor {}
    foreach inst [$block getInsts] {
        set scd [$inst findITerm SCD]
        if {$scd eq "NULL" || $scd eq "" || [dict exists $new_insts [rim_plain_name $inst]]} continue
        dict set successor [eco_scan_source $scd] $inst
    }
    set new_flops {}
    foreach entry $eco_flops {
        lappend new_flops [dict get $new_insts [lindex $entry 0]]
    }
    set sum_x 0
    set sum_y 0
    foreach inst $new_flops {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set flops_x [expr {$sum_x / [llength $new_flops]}]
    set flops_y [expr {$sum_y / [llength $new_flops]}]
    set best ""
    foreach number {16 17} {
        set source [list port "scan_in\[$number\]"]
        set length 0
        while {[dict exists $successor $source]} {
            set inst [dict get $successor $source]
            incr length
            if {$length > 1} {
                lassign [$inst getLocation] x y
                set distance [expr {abs($x - $flops_x) + abs($y - $flops_y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $number $inst]
                }
            }
            set source [list flop $inst]
        }
        if {$length != [lindex [dict get $chains $number] 3]} {
            error "eco: chain $number holds $length flops, the start records [lindex [dict get $chains $number] 3]"
        }
    }
    lassign $best distance chain_number next_flop
    set order {}
    set remaining $new_flops
    lassign [$next_flop getLocation] x y
    while {[llength $remaining]} {
        set nearest ""
        foreach inst $remaining {
            lassign [$inst getLocation] fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                set nearest [list $distance $inst]
            }
        }
        set inst [lindex $nearest 1]
        set order [linsert $order 0 $inst]
        set remaining [lsearch -all -inline -not -exact $remaining $inst]
        lassign [$inst getLocation] x y
    }
    set next_scd [$next_flop findITerm SCD]
    set link [$next_scd getNet]
    $next_scd disconnect
    dict set touched [$link getName] 1
    foreach inst $order {
        [$inst findITerm SCD] connect $link
        set link [rim_q_net $block $inst]
    }
    $next_scd connect $link

    # Scan enable from the nearest net of its buffer tree with a load to spare.
    set enable_nets {}
    set pending [list [[$block findBTerm scan_en] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        lappend enable_nets $net
        foreach iterm [eco_loads $net] {
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]] && ![dict exists $new_insts [rim_plain_name $inst]]} {
                lappend pending [[$inst findITerm X] getNet]
            }
        }
    }
    foreach inst $new_flops {
        lassign [$inst getLocation] x y
        set best ""
        foreach net $enable_nets {
            if {[llength [eco_loads $net]] >= $max_fanout} continue
            foreach iterm [eco_loads $net] {
                set distance [eco_distance $iterm $x $y]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $net]
                }
            }
        }
        if {$best eq ""} {
            error "eco: no scan enable net has room for [$inst getName]"
        }
        [$inst findITerm SCE] connect [lindex $best 1]
    }

    set channel [open [file join $rim_out scan_chains.txt] w]
    dict for {number line} $chains {
        if {$number == $chain_number} {
            regsub {^(chain \S+ \S+ )\d+} $line "\\1[expr {[lindex $line 3] + [llength $order]}]" line
        }
        puts $channel $line
    }
    close $channel
    rim_figure eco_scan_chain "$chain_number before [$next_flop getName], [llength $order] flops"

    # ROUTING OF THE TOUCHED NETS
    dict for {name inst} $new_insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] 1
            }
        }
    }
    global_connect
    set rerouted 0
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr rerouted
    }
    global_route -end_incremental
    rim_figure eco_nets_touched $rerouted
    rim_figure eco_cells_added [dict size $new_insts]
    detailed_route -bottom_routing_layer $rim_min_layer -top_routing_layer $rim_max_layer \
        -output_drc [file join $rim_out eco_route_drc.rpt]
    # The cells new to the layout include the diodes that global routing put in.
    set channel [open [file join $rim_out eco_cells.txt] w]
    foreach inst [$block getInsts] {
        if {![dict exists $start_status [$inst getName]]} {
            puts $channel [rim_plain_name $inst]
        }
    }
    close $channel
    rim_save edited
} else {
    # START STATE OF THE REPAIR
    # Every cell that the edit did not add is a release 1.0 cell, held in place.
    eco_index
    set new_insts {}
    set channel [open [file join $rim_out eco_cells.txt]]
    foreach name [split [string trim [read $channel]] \n] {
        dict set new_insts $name [eco_inst $name]
    }
    close $channel
    set start_places {}
    set start_status {}
    foreach inst [$block getInsts] {
        if {[dict exists $new_insts [rim_plain_name $inst]]} continue
        dict set start_places [$inst getName] [$inst getLocation]
        dict set start_status [$inst getName] [$inst getPlacementStatus]
    }
    set start_fill {}
    set channel [open [file join $rim_out start_fill.txt]]
    foreach line [split [string trim [read $channel]] \n] {
        lappend start_fill $line
    }
    close $channel
    set touched {}

    # TIMING REPAIR
    # The 1.0 settings on extracted wires at both corners, with the old cells and
    # the nets that no new cell touches held, so that repair can only add cells on
    # the ECO's own nets or resize new ones.
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    rim_read_rc_corners [file join $rim_out eco]
    rim_figure eco_hold_slack_before_repair_ns [format %.3f [sta::worst_slack -min]]
    global_route -start_incremental

    # CLOCK BALANCE
    # A new clock gate adds its own insertion and that of its buffer, so on the
    # nearest leaf its registers came 0.44 ns after the mean of the 1.0
    # registers (trial run). As the tree builder did under the 1.0 gates, the
    # gate moves to the nearby net of the existing tree, with a sink to spare,
    # whose arrival brings its registers nearest that mean.
    set clock_moved 0
    set top_arrivals {}
    foreach pin [get_pins -of_objects [all_registers -clock clk_core -edge_triggered] -filter "is_clock == 1"] {
        set inst [$block findInst [get_name [get_cells -of_objects $pin]]]
        if {$inst eq "NULL" || [$inst isBlock] || [dict exists $new_insts [rim_plain_name $inst]]} continue
        lappend top_arrivals [get_property $pin arrival_max_rise]
    }
    set top_mean [eco_mean $top_arrivals]
    rim_figure eco_clock_mean_ns [format %.3f $top_mean]
    dict for {name gate} $new_insts {
        if {![string match sg13g2_slgcp_* [[$gate getMaster] getName]]} continue
        set clock_pin [$gate findITerm CLK]
        set gate_arrival [get_property [get_pins "[$gate getName]/CLK"] arrival_max_rise]
        set register_arrivals {}
        foreach buffer_pin [eco_loads [[$gate findITerm GCLK] getNet]] {
            foreach register_pin [eco_loads [[[$buffer_pin getInst] findITerm X] getNet]] {
                lappend register_arrivals [get_property [get_pins "[[$register_pin getInst] getName]/[[$register_pin getMTerm] getName]"] arrival_max_rise]
            }
        }
        set branch [expr {[eco_mean $register_arrivals] - $gate_arrival}]
        lassign [$gate getLocation] x y
        set best ""
        foreach entry [eco_clock_nets clk_core] {
            lassign $entry net driver
            if {[llength [eco_loads $net]] >= $rim_cts_cluster_size && $net ne [$clock_pin getNet]} continue
            set distance [rim_microns [eco_distance $driver $x $y]]
            if {$distance > 150.0} continue
            set arrival [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] arrival_max_rise]
            set score [expr {abs($arrival + $branch - $top_mean) + 0.0005 * $distance}]
            if {$best eq "" || $score < [lindex $best 0]} {
                set best [list $score $net $arrival $distance]
            }
        }
        lassign $best score net arrival distance
        set old_net [$clock_pin getNet]
        if {$net ne $old_net} {
            $clock_pin disconnect
            $clock_pin connect $net
            foreach moved [list $old_net $net] {
                if {[$moved getWire] ne "NULL"} {
                    odb::dbWire_destroy [$moved getWire]
                }
                dict set touched [$moved getName] 1
            }
            set clock_moved 1
        }
        rim_figure eco_clock_gate_source [format "%s %s %.1f um, registers at %.3f ns, were %.3f ns" $name [$net getName] \
            $distance [expr {$arrival + $branch}] [eco_mean $register_arrivals]]
    }

    set held {}
    set open_nets {}
    foreach inst [$block getInsts] {
        if {![dict exists $new_insts [rim_plain_name $inst]]} {
            $inst setDoNotTouch 1
            lappend held $inst
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set open_nets [$iterm getNet] 1
            }
        }
    }
    # The nets that no new cell touches are held too. The optimization mode leaves
    # scan_en and test_mode free, and paths from test_mode that no repair can meet
    # (to scan_out and to the capture's reset pins) would otherwise draw buffers
    # into release 1.0's nets.
    set held_nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $open_nets $net]} continue
        $net setDoNotTouch 1
        lappend held_nets $net
    }
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] "[[$inst getMaster] getName] [$inst getLocation]"
    }
    repair_design
    repair_timing -setup
    repair_timing -hold -hold_margin $rim_hold_margin
    foreach inst [$block getInsts] {
        if {[dict exists $start_status [$inst getName]]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    set repaired 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_status $name]} {
            $inst setPlacementStatus [dict get $start_status $name]
            if {[$inst getLocation] ne [dict get $start_places $name]} {
                error "eco: $name moved in repair"
            }
        }
        if {[dict exists $before $name] && [dict get $before $name] eq "[[$inst getMaster] getName] [$inst getLocation]"} continue
        incr repaired
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            dict set touched [$net getName] 1
        }
    }
    global_route -end_incremental
    rim_figure eco_cells_repaired $repaired
    if {$repaired || $clock_moved} {
        detailed_route -bottom_routing_layer $rim_min_layer -top_routing_layer $rim_max_layer \
            -output_drc [file join $rim_out eco_repair_drc.rpt]
    }
    foreach inst $held {
        $inst setDoNotTouch 0
    }
    foreach net $held_nets {
        $net setDoNotTouch 0
    }

    set channel [open [file join $rim_out added_cells.txt] w]
    foreach inst [$block getInsts] {
        if {![dict exists $start_status [$inst getName]]} {
            puts $channel [$inst getName]
        }
    }
    close $channel

    # FILL
    # The start's fill cells come back wherever no new cell took their sites; the
    # gaps left around new cells get fill of their own.
    set new_boxes {}
    foreach inst [$block getInsts] {
        if {[dict exists $start_status [$inst getName]]} continue
        set box [$inst getBBox]
        lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set restored 0
    set displaced 0
    foreach fill $start_fill {
        lassign $fill name master x y orient
        set cell [rim_find_master $master]
        set box [list $x $y [expr {$x + [$cell getWidth]}] [expr {$y + [$cell getHeight]}]]
        if {[eco_overlaps $box $new_boxes]} {
            incr displaced
            continue
        }
        set inst [odb::dbInst_create $block $cell $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr restored
    }
    filler_placement -prefix ECO11_FILLER_ $rim_fill_cells
    global_connect
    check_placement -verbose
    rim_figure eco_fill_restored $restored
    rim_figure eco_fill_displaced $displaced

    # CHECKS
    set check_report [file join $rim_out check_drc.rpt]
    drt::check_drc -output_file $check_report
    set channel [open $check_report]
    rim_figure final_check_drc_violations [llength [regexp -all -inline -line {^\s*violation type} [read $channel]]]
    close $channel
    rim_figure final_antenna_violations [check_antennas -report_file [file join $rim_out antenna.rpt]]
    rim_report_placement final
    rim_save final
    write_def [file join $rim_out final.def]
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    rim_read_rc_corners [file join $rim_out eco]
    rim_figure eco_hold_slack_ns [format %.3f [sta::worst_slack -min]]
}
