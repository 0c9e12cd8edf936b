# ECO EDITS
# Procedures for editing a routed database from a plan of scripts/eco_patch.py.
# The caller sets ::block, ::eco_prefix and empty dicts ::new_nets, ::new_insts,
# ::choices and ::clock_pins, and runs eco_index once before the first query.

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
