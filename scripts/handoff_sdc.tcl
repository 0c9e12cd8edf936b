set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set step $::env(STEP)
set handoff $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)
source flow/$level/setup.tcl

# Each mode's constraints are written for each speed grade, as MODE_GRADE.
set grade $::env(RIM_GRADE)
set sdc_name ${mode}_$grade

proc handoff_fail {message} {
    puts "HANDOFF FAIL $message"
    exit 1
}

proc handoff_read {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# Worst slack of all paths, of the paths from the inputs and of those to the outputs.
proc handoff_slacks {} {
    set found {}
    foreach {check side} {setup max hold min} {
        dict set found $check [format %.4f [sta::worst_slack -$side]]
        foreach {group points} [list inputs [list -from [all_inputs]] outputs [list -to [all_outputs]]] {
            set worst none
            foreach path [find_timing_paths -path_delay $side {*}$points] {
                set slack [sta::time_sta_ui [$path slack]]
                if {$worst eq "none" || $slack < $worst} {
                    set worst $slack
                }
            }
            dict set found ${check}_$group [expr {$worst eq "none" ? $worst : [format %.4f $worst]}]
        }
    }
    return $found
}

# CORNER LIBRARIES
if {$level eq "rim_top"} {
    lassign [dict get $rim_corner_views $corner] cells channel
    set libraries [list $platform/lib/$cells.lib [file join $::env(CHANNEL_HANDOFF_DIR) $channel.lib]]
} else {
    set libraries $rim_libs
}
foreach library $libraries {
    read_liberty $library
}

# PROJECT CONSTRAINTS
# The project's port delays refer to a register's clock pin. OpenSTA times an
# input from that pin's late arrival for -max and its early one for -min, and an
# output the other way round, crediting the clock pessimism that the output's
# launching register shares with the pin. The arrivals and each output's credit
# are recorded, so that the numbers can stand in for the pin.
if {$step in {measure write}} {
    read_db $::env(HANDOFF_DATABASE)
    read_spef [file join $handoff ${level}_$corner.spef]
    set ::clock_tree_built 1
    read_sdc [file join constraints $level $mode.sdc]

    set arrivals {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set reference [at_mean_arrival $name]
        if {[llength $reference] != 4} {
            handoff_fail "$level $mode $corner: $name has no arrival after the clock tree"
        }
        set pin [lindex $reference 3]
        if {[lmap pin_clock [get_property $pin clocks] { get_name $pin_clock }] ne [list $name]} {
            handoff_fail "$level $mode $corner: [get_full_name $pin] is not on $name alone"
        }
        dict set arrivals $name [dict create early [get_property $pin arrival_min_rise] late [get_property $pin arrival_max_rise]]
    }

    set credits {}
    foreach port [all_outputs] {
        foreach side {max min} {
            set credit 0.0
            set worst ""
            foreach path [find_timing_paths -path_delay $side -to $port] {
                if {$worst eq "" || [$path slack] < $worst} {
                    set worst [$path slack]
                    set credit [sta::time_sta_ui [$path check_crpr]]
                }
            }
            dict set credits $side [get_full_name $port] $credit
        }
    }

    set record [open [file join $work ${sdc_name}_$corner.txt] w]
    puts $record [list arrivals $arrivals credits $credits slacks [handoff_slacks]]
    close $record
}

# STANDALONE CONSTRAINTS
# Setup is timed at the slow corner and hold at the fast one, so -max delays
# take this session's arrivals and -min delays those of the fast session.
if {$step eq "write"} {
    set fast [handoff_read [file join $work ${sdc_name}_fast.txt]]
    set sides [dict create max [list $arrivals [dict get $credits max]] min [list [dict get $fast arrivals] [dict get $fast credits min]]]
    set raw [file join $work ${sdc_name}_raw.sdc]
    write_sdc -digits 4 $raw

    set pattern {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{[^\}]+\}\] \[get_ports \{([^\}]+)\}\]$}
    set body {}
    foreach line [split [string trimright [handoff_read $raw] \n] \n] {
        if {[string match "# generated-by*" $line] || [string match "# libraries*" $line]} continue
        if {![string match "*-reference_pin*" $line]} {
            lappend body $line
            continue
        }
        if {![regexp $pattern $line -> command budget clock side port]} {
            handoff_fail "$level $mode: no rule for this line of $raw: $line"
        }
        lassign [dict get $sides $side] side_arrivals side_credits
        set early [dict get $side_arrivals $clock early]
        set late [dict get $side_arrivals $clock late]
        if {$command eq "set_input_delay"} {
            set delay [expr {$budget + ($side eq "max" ? $late : $early)}]
        } else {
            set delay [expr {$budget - ($side eq "max" ? $early : $late) - [dict get $side_credits $port]}]
        }
        lappend body [format "%s %.4f -clock \[get_clocks {%s}\] -%s -add_delay \[get_ports {%s}\]" $command $delay $clock $side $port]
    }

    set target [open [file join $handoff $sdc_name.sdc] w]
    puts $target "# $level, $mode mode, $grade MHz grade"
    puts $target "# Port delays are numbers at the clock arrival of the register that the project's constraints refer to:"
    puts $target "# -max at the slow corner (maximum RC), -min at the fast corner (minimum RC), early and late in ns."
    dict for {clock times} $arrivals {
        set fast_times [dict get $fast arrivals $clock]
        puts $target [format "#   %-8s slow %.4f %.4f   fast %.4f %.4f" $clock \
            [dict get $times early] [dict get $times late] [dict get $fast_times early] [dict get $fast_times late]]
    }
    puts $target "# Inputs add the late arrival to the -max budget and the early one to the -min budget. Outputs take"
    puts $target "# off the other one, less the clock pessimism removed on the port's worst path in that session."
    puts $target "# Setup is timed with these numbers at the slow corner and hold at the fast one."
    puts $target [join $body \n]
    close $target
}

# STANDALONE CHECK
# A fresh session on the hand-off's netlist, parasitics and constraints, which
# must reproduce the project's worst slacks: setup at the slow corner and hold
# at the fast one, as the numbers were taken.
if {$step eq "check"} {
    set sdc [file join $handoff $sdc_name.sdc]
    if {[info exists ::env(HANDOFF_SDC)]} {
        set sdc $::env(HANDOFF_SDC)
    }
    set text [handoff_read $sdc]
    set commands [regsub -all -line {^\s*#.*$} $text {}]
    if {[regexp -line {(^|[\s\[;])(source|read_\w+|open|exec|file|load|package|cd)\s.*} $commands found]} {
        handoff_fail "$sdc reads another file: [string trim $found]"
    }
    if {[regexp -line {(^|[\s\{\["'])(~|\.{0,2}/)[\w.+-][^\s\}\]]*} $text found] || [regexp -line {^\s*#.*/.*$} $text found]} {
        handoff_fail "$sdc names a path: [string trim $found]"
    }
    if {[regexp -line {[\w-]+\.(sdc|tcl|lib|spef|v|odb|def|lef|gds|db)\M} $text found]} {
        handoff_fail "$sdc names a file: $found"
    }
    if {[string match "*-reference_pin*" $text]} {
        handoff_fail "$sdc still refers to a clock pin"
    }

    read_verilog [file join $handoff final.v]
    link_design $level
    read_spef [file join $handoff ${level}_$corner.spef]
    read_sdc $sdc
    if {[info commands at_mean_arrival] ne "" || [namespace exists ::clock_arrival]} {
        handoff_fail "$level $mode $corner: the session holds the project's constraint procedures after $sdc"
    }
    foreach clock [all_clocks] {
        set_propagated_clock $clock
    }
    set standalone [handoff_slacks]
    set project [dict get [handoff_read [file join $work ${sdc_name}_$corner.txt]] slacks]

    set compared [expr {$corner eq "slow" ? "setup" : "hold"}]
    set failed 0
    dict for {name value} $project {
        set other [dict get $standalone $name]
        if {![string match $compared* $name]} {
            puts [format "HANDOFF %-11s %-5s %-4s %-14s project %9s  standalone %9s  not compared" $level $mode $corner $name $value $other]
            continue
        }
        if {$value eq "none" || $other eq "none"} {
            set verdict [expr {$value eq $other ? "ok" : "FAIL"}]
        } else {
            set verdict [expr {abs($value - $other) <= 0.02 ? "ok" : "FAIL"}]
        }
        puts [format "HANDOFF %-11s %-5s %-4s %-14s project %9s  standalone %9s  %s" $level $mode $corner $name $value $other $verdict]
        if {$verdict eq "FAIL"} {
            set failed 1
        }
    }
    if {$failed} {
        handoff_fail "$level $mode $corner: $sdc does not reproduce the project's $compared slack within 0.02 ns"
    }
}
