# ANTENNA DIODES FROM THE STRICT CHECK
# The plan (scripts/antenna_plan.py) names each input pin whose gate the
# strict check reads over the bar. Each gets a diode beside the pin, and only
# the nets that the edit touches are routed again.
proc rim_find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $name]]
    }
    return $inst
}

proc rim_read_antenna_plan {path} {
    set channel [open $path]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    if {![string match "# instance pin *" [lindex $lines 0]]} {
        error "$path is not a diode plan"
    }
    set pins {}
    # Names keep their escapes, so each line is split as text, not as a list.
    foreach line [lrange $lines 1 end] {
        set words [regexp -all -inline {\S+} $line]
        if {[llength $words] != 7} {
            error "cannot read the diode plan line '$line'"
        }
        regexp {^(\S+)\s+(\S+)} $line -> name pin
        set inst [rim_find_inst $name]
        if {$inst eq "NULL"} {
            error "the diode plan names $name, which is not placed"
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "the diode plan names $name/$pin, which joins no net"
        }
        lappend pins $iterm
    }
    return $pins
}

proc rim_insert_antenna_diodes {pins} {
    set block [ord::get_db_block]
    set places {}
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [$inst getLocation]
    }

    # DIODES
    # Each diode starts on the pin's own shape, and the legalizer takes it to
    # the nearest free site.
    set count 0
    set nets {}
    foreach iterm $pins {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set net [$iterm getNet]
        rim_place_diode $net $x $y antenna_diode_$count
        dict set nets [$net getName] $net
        incr count
    }
    detailed_placement
    check_placement -verbose

    # TOUCHED NETS
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set nets [$net getName] $net
        }
    }
    global_route -start_incremental
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    rim_figure antenna_diodes_added $count
    rim_figure antenna_nets_rerouted [dict size $nets]
    return [dict size $nets]
}

proc rim_count_drc {figure report} {
    set channel [open $report]
    rim_figure $figure [llength [regexp -all -inline -line {^\s*violation type} [read $channel]]]
    close $channel
}
