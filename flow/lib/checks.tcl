# CONSTRAINT QUERIES
# Every query of an SDC that finds nothing is counted, so that a constraint on a
# renamed port or pin fails the check instead of passing as a warning.
proc rim_watch_queries {} {
    set ::rim_unmatched {}
    foreach command {get_ports get_pins get_cells get_nets get_clocks} {
        foreach space {:: ::sta::} {
            set name $space$command
            if {[info commands $name] eq "" || [info commands ${name}_unwatched] ne ""} continue
            rename $name ${name}_unwatched
            proc $name {args} [string map [list @NAME@ $name] {
                set found [@NAME@_unwatched {*}$args]
                if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
                    lappend ::rim_unmatched "[namespace tail @NAME@] $args"
                }
                return $found
            }]
        }
    }
}

proc rim_fault {text} {
    incr ::rim_faults
    puts "CHECK FAIL $text"
}

proc rim_check_queries {mode} {
    foreach query [lsort -unique $::rim_unmatched] {
        rim_fault "$mode: constraint matches nothing: $query"
    }
    set ::rim_unmatched {}
}

# TIMING COVERAGE
# Inputs that the specification calls asynchronous carry a set_max_delay bound
# and no input delay, so only they may be missing from that list. A spare
# register is left unclocked on purpose: its clock pin may lack a clock only
# while that pin is on a net that a tie cell drives and every output of the
# register is open.
proc rim_check_constrained {mode} {
    set report [file join $::rim_out check_setup_$mode.rpt]
    check_setup -verbose > $report
    set channel [open $report]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    set tied_register {{pin_name} {
        set block [ord::get_db_block]
        set slash [string last / $pin_name]
        set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL" || $inst eq ""} {
            return 0
        }
        set clock [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
        if {$clock eq "NULL" || $clock eq ""} {
            return 0
        }
        set net [$clock getNet]
        if {$net eq "NULL" || $net eq "" || [llength [$net getBTerms]] > 0} {
            return 0
        }
        set tied 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT" && [regexp {^sg13g2_tie(hi|lo)$} [[[$iterm getInst] getMaster] getName]]} {
                set tied 1
            }
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] ne "OUTPUT" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set output [$iterm getNet]
            if {$output ne "NULL" && $output ne "" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} {
                return 0
            }
        }
        return $tied
    }}
    set heading ""
    set faults {}
    set exempt 0
    foreach line $lines {
        if {[string match "Warning:*" $line]} {
            set heading $line
            continue
        }
        set name [string trim $line]
        if {$name eq ""} continue
        # Only the check's own findings count; other messages are passed on.
        if {![string match "Warning: There*" $heading]} {
            puts "CHECK NOTE $mode: $name"
            continue
        }
        if {[string match "*missing set_input_delay*" $heading] && $name in $::rim_async_inputs} continue
        if {[string match "*unclocked register*" $heading] && [apply $tied_register $name]} {
            incr exempt
            continue
        }
        lappend faults "$heading $name"
    }
    if {$exempt > 0} {
        puts "CHECK NOTE $mode: $exempt unclocked register pins exempt, each on a tie net with its register's outputs open"
    }
    foreach fault [lrange $faults 0 19] {
        rim_fault "$mode: $fault"
    }
    if {[llength $faults] > 20} {
        rim_fault "$mode: [expr {[llength $faults] - 20}] more"
    }
}

# MACROS
# A macro is legal when it is placed and fixed, lies inside the die on the
# manufacturing grid, overlaps no other macro and has the orientation of the plan.
proc rim_check_macros {plan} {
    set block [ord::get_db_block]
    set core [$block getDieArea]
    set grid [rim_dbu 0.005]
    set boxes {}
    set planned 0
    foreach {key master pattern orient} $plan {
        if {[catch {rim_find_macro $master $pattern} inst]} {
            rim_fault "macro $key: $inst"
            continue
        }
        incr planned
        set name [rim_plain_name $inst]
        if {[$inst getOrient] ne $orient} {
            rim_fault "macro $name is [$inst getOrient], planned $orient"
        }
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [rim_plain_name $inst]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            rim_fault "macro $name is [$inst getPlacementStatus], not fixed"
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            rim_fault "macro $name leaves the die"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} {
            rim_fault "macro $name is off the manufacturing grid"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
                [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                rim_fault "macro $name overlaps $other"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[llength $boxes] / 2 != $planned} {
        rim_fault "[expr {[llength $boxes] / 2}] macros placed, [expr {[llength $plan] / 4}] planned"
    }
}

# SUPPLIES
# Every supply pin of every instance must sit on a supply net, and each supply
# net must form one grid that reaches its pins. The rails are traced to the
# cells, so the design must be legalized.
proc rim_check_supplies {nets} {
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || $net eq ""} {
                rim_fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            } elseif {[$net getSigType] ni {POWER GROUND}} {
                rim_fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on signal net [$net getName]"
            }
        }
    }
    foreach net $nets {
        if {[catch {check_power_grid -net $net} message]} {
            rim_fault "supply net $net: $message"
        }
    }
}

# PATH CLASSES
# The worst setup slack, the failing endpoints and the worst path of each
# class, one line per class. A class is a list of name and a regular expression over its
# endpoints, checked in order; a path from an input port is matched by that
# port's name too, with a "from " in front. Paths that no class takes
# go to "other", and a class that matches nothing reads "none".
proc rim_class_slacks {classes} {
    set worst [dict create]
    set worst_path [dict create]
    set failing [dict create]
    set names [concat [lmap {name pattern} $classes {set name}] other]
    foreach name $names {
        dict set failing $name 0
    }
    set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach path $paths {
        set slack [get_property $path slack]
        set end [get_full_name [get_property $path endpoint]]
        set start [get_full_name [get_property $path startpoint]]
        set class other
        foreach {name pattern} $classes {
            if {[regexp $pattern $end] || ([string first / $start] < 0 && [regexp $pattern "from $start"])} {
                set class $name
                break
            }
        }
        if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
            dict set worst $class $slack
            dict set worst_path $class "$start -> $end"
        }
        if {$slack < 0} {
            dict incr failing $class
        }
    }
    set lines {}
    foreach name $names {
        if {[dict exists $worst $name]} {
            lappend lines [format "CLASS %-20s %8.3f %5d  %s" $name [dict get $worst $name] [dict get $failing $name] \
                [dict get $worst_path $name]]
        } else {
            lappend lines [format "CLASS %-20s %8s %5d" $name none 0]
        }
    }
    return $lines
}
