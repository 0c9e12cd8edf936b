# DESIGN LOADING
proc rim_read_libraries {} {
    foreach lib $::rim_libs {
        read_liberty $lib
    }
}

proc rim_read_netlist {netlist} {
    read_lef $::rim_tech_lef
    foreach lef [concat $::rim_cell_lefs $::rim_macro_lefs] {
        read_lef $lef
    }
    rim_read_libraries
    read_verilog $netlist
    link_design $::rim_top
}

proc rim_open {stage} {
    rim_read_libraries
    read_db [file join $::rim_out $stage.odb]
}

proc rim_save {stage} {
    write_db [file join $::rim_out $stage.odb]
}

# Sign-off and OpenROAD read the layout as DEF, so every stage that is looked at
# later also leaves one.
proc rim_save_def {stage} {
    write_def [file join $::rim_out $stage.def]
}

proc rim_read_mode {mode} {
    read_sdc [file join constraints $::rim_top $mode.sdc]
    source [file join $::env(PLATFORM_DIR) setRC.tcl]
}

# Optimization reads the functional constraints with scan_en and test_mode free.
# test_mode is a constant in every sign-off mode, and with it free the reset
# ports reach every reset pin and clock-gate enable through the test bypass at
# the core period. Such paths read -2 to -5 ns once the SRAM read registers sat
# at the macros' pins, and repair then judged the block out of reach and
# stopped early. They are not timed here; repairs still keep those nets within
# slew and fanout, and the reset ports' real paths, to the synchronizers, are
# short.
proc rim_read_optimization_mode {} {
    set ::rim_test_free 1
    rim_read_mode func
    unset ::rim_test_free
    set_false_path -from [get_ports test_mode]
    set_false_path -from [get_ports rst_*_n]

    # SRAM INPUT HOLD
    # Hold into an SRAM is the thinnest at the fast corner, and the top reads it
    # up to 0.02 ns worse than the partition does, so repair aims further there.
    set sram_clocks {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
            lappend sram_clocks {*}[get_pins [rim_plain_name $inst]/*CLK]
        }
    }
    if {[llength $sram_clocks]} {
        set_clock_uncertainty -hold [expr {0.05 + $::rim_sram_hold_margin}] $sram_clocks
    }
}

# MACRO QUERIES
# Each macro is found by its master and by a pattern on its instance path (for
# example the wrapper's name and index), so a renamed hierarchy fails here
# instead of placing the wrong memory.
proc rim_plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

proc rim_find_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {[regexp -- $pattern [rim_plain_name $inst]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        set names [lmap inst $found { rim_plain_name $inst }]
        error "macro query $master $pattern found [llength $found] instances: $names"
    }
    return [lindex $found 0]
}

# Returns a dict from each planned macro's key to its instance.
proc rim_find_macros {plan} {
    set found {}
    foreach {key master pattern orient} $plan {
        dict set found $key [rim_find_macro $master $pattern]
    }
    return $found
}

proc rim_macro_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            incr count
        }
    }
    return $count
}

# ANTENNA DIODES
# Places a diode on a net at a point, for the legalizer to move into a row.
proc rim_place_diode {net x y name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::rim_antenna_cell]
    set diode [odb::dbInst_create $block $master $name]
    if {$diode eq "NULL"} {
        error "rim_place_diode: cannot create $name"
    }
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    return $diode
}

# GEOMETRY
proc rim_dbu {microns} {
    return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc rim_microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# Rounds a length down to a whole number of placement sites or rows.
proc rim_snap {microns step} {
    return [expr {floor($microns / $step + 1e-9) * $step}]
}

proc rim_cell_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set area [expr {$area + [rim_microns [$master getWidth]] * [rim_microns [$master getHeight]]}]
    }
    return $area
}

proc rim_macro_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set area [expr {$area + [rim_microns [$master getWidth]] * [rim_microns [$master getHeight]]}]
    }
    return $area
}

# Splits a rectilinear outline into rectangles, one band between each two
# corner heights, in database units.
proc rim_outline_rects {polygon} {
    set points [$polygon getPoints]
    set heights [lsort -integer -unique [lmap point $points { lindex $point 1 }]]
    set rects {}
    for {set index 1} {$index < [llength $heights]} {incr index} {
        set low [lindex $heights [expr {$index - 1}]]
        set high [lindex $heights $index]
        set middle [expr {($low + $high) / 2.0}]
        set crossings {}
        foreach start $points end [concat [lrange $points 1 end] [list [lindex $points 0]]] {
            lassign $start x0 y0
            lassign $end x1 y1
            if {$x0 == $x1 && $middle > min($y0, $y1) && $middle < max($y0, $y1)} {
                lappend crossings $x0
            }
        }
        foreach {left right} [lsort -integer $crossings] {
            lappend rects [list $left $low $right $high]
        }
    }
    return $rects
}

proc rim_lef_number {dbu} {
    regsub {\.?0+$} [format %.3f [rim_microns $dbu]] {} text
    return $text
}

# REPORTS
proc rim_figure {name value} {
    set line [format "%-28s %s" $name $value]
    puts "FIGURE $line"
    set channel [open [file join $::rim_out figures.txt] a]
    puts $channel $line
    close $channel
}

proc rim_planned_orient {key} {
    foreach {name master pattern orient} $::rim_macros {
        if {$name eq $key} {
            return $orient
        }
    }
    error "no planned macro $key"
}

proc rim_report_placement {stage} {
    set block [ord::get_db_block]
    set cells 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            incr cells
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[rim_microns [$core dx]] * [rim_microns [$core dy]]}]
    # Cells count wherever they stand, macros only inside the core.
    set inside [rim_cell_area]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]} {
            set inside [expr {$inside + [rim_microns [$box dx]] * [rim_microns [$box dy]]}]
        }
    }
    rim_figure ${stage}_cells $cells
    rim_figure ${stage}_cell_area_um2 [format %.0f [rim_cell_area]]
    rim_figure ${stage}_utilization_pct [format %.2f [expr {100.0 * $inside / $core_area}]]
}

# RC CORNERS
# Setup at the slow corner is timed with maximum RC and hold at the fast one
# with minimum RC. The sign-off makes them from the nominal extraction by
# scaling every capacitance by 1.12 and 0.88, with resistance unchanged, so the
# flow does the same through the SPEF's capacitance unit.
set rim_rc_scale {slow 1.12 typ 1.0 fast 0.88}

proc rim_write_spef {corner path} {
    set scale [dict get $::rim_rc_scale $corner]
    write_spef $path.nominal
    set source [open $path.nominal]
    set text [read $source]
    close $source
    if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text] != 1} {
        error "rim_write_spef: $path.nominal has no single '*C_UNIT 1 PF' line"
    }
    set target [open $path w]
    puts -nonewline $target $text
    close $target
    file delete $path.nominal
}

# A session with the slow and fast corners reads each at its own RC, from the
# extraction just made, as STEM_slow.spef and STEM_fast.spef.
proc rim_read_rc_corners {stem} {
    foreach corner {slow fast} {
        rim_write_spef $corner ${stem}_$corner.spef
        read_spef -corner $corner ${stem}_$corner.spef
    }
}

# MULTI-CORNER SESSIONS
# Repair after the tree sees the slow corner for setup and the fast one for hold.
proc rim_corner_libs {corner} {
    lassign [dict get $::rim_corner_files $corner] cell_corner sram_corner
    set libs [list $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$cell_corner.lib]
    foreach macro_lef $::rim_macro_lefs {
        set name [file rootname [file tail $macro_lef]]
        lappend libs $::env(SRAM_DIR)/lib/${name}_$sram_corner.lib
    }
    return $libs
}

proc rim_open_corners {stage corners} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [rim_corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
    read_db [file join $::rim_out $stage.odb]
}

# BUFFER TREES
# A high-fanout net, such as the synchronized reset, is split into clusters by
# place, at most $fanout loads to a buffer at their centre, level by level
# until $fanout loads or fewer are left, which one root buffer takes. Each level is cut into bands
# across the loads' extent and each band into runs along it, so that clusters
# stay square. Returns the number of levels.
proc rim_cluster_by_place {loads fanout} {
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set groups [expr {int(ceil([llength $loads] / double($fanout)))}]
    set bands [expr {max(1, min($groups, int(round(sqrt($groups * double($height) / $width)))))}]
    set band_size [expr {$fanout * int(ceil($groups / double($bands)))}]
    set clusters {}
    set sorted [lsort -integer -index 2 $loads]
    for {set start 0; set band 0} {$start < [llength $sorted]} {incr start $band_size; incr band} {
        set run [lsort -integer -index 1 [lrange $sorted $start [expr {$start + $band_size - 1}]]]
        if {$band % 2} {
            set run [lreverse $run]
        }
        for {set first 0} {$first < [llength $run]} {incr first $fanout} {
            lappend clusters [lrange $run $first [expr {$first + $fanout - 1}]]
        }
    }
    return $clusters
}

# Places INST at the mean of POINTS (x y, dbu), centred across it with its
# bottom edge on it. Returns the mean, rounded down to whole dbu.
proc rim_place_at_centre {inst points} {
    set x 0
    set y 0
    foreach point $points {
        lassign $point point_x point_y
        incr x $point_x
        incr y $point_y
    }
    set x [expr {$x / [llength $points]}]
    set y [expr {$y / [llength $points]}]
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    return [list $x $y]
}

# A buffer of MASTER named NAME at the centre of LOADS (iterm x y), which it
# drives on a net of its own. Returns its input with that centre.
proc rim_drive_loads {master name loads} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    foreach load $loads {
        lassign $load iterm
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm X] connect $net
    lassign [rim_place_at_centre $buffer [lmap load $loads {lrange $load 1 2}]] x y
    return [list $buffer $x $y]
}

# One level of the tree: a buffer for each cluster of LOADS, named PREFIX_N.
# Returns the buffers' inputs as the next level's loads.
proc rim_cluster_buffer_loads {master prefix loads fanout} {
    set next {}
    set index 0
    foreach cluster [rim_cluster_by_place $loads $fanout] {
        lassign [rim_drive_loads $master ${prefix}_$index $cluster] buffer x y
        lappend next [list [$buffer findITerm A] $x $y]
        incr index
    }
    return $next
}

proc rim_buffer_tree {net_name fanout leaf_master upper_master root_master prefix} {
    set block [ord::get_db_block]
    set root [$block findNet $net_name]
    if {$root eq "NULL" || $root eq ""} {
        error "rim_buffer_tree: no net $net_name"
    }
    set loads {}
    foreach iterm [$root getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        lappend loads [list $iterm $x $y]
    }
    set level 0
    while {[llength $loads] > $fanout} {
        set master [[ord::get_db] findMaster [expr {$level == 0 ? $leaf_master : $upper_master}]]
        set loads [rim_cluster_buffer_loads $master ${prefix}_${level} $loads $fanout]
        incr level
    }

    # One strong buffer at the centre of the last loads takes them from the
    # driver, which may stand far off.
    set buffer [lindex [rim_drive_loads [[ord::get_db] findMaster $root_master] ${prefix}_root $loads] 0]
    [$buffer findITerm A] connect $root

    # Repair would size the tree's buffers down and string its own between
    # them, so the tree is kept as built.
    foreach inst [$block getInsts] {
        if {[string match ${prefix}_* [$inst getName]]} {
            $inst setDoNotTouch 1
            [[$inst findITerm X] getNet] setDoNotTouch 1
        }
    }
    return [incr level]
}

# The deepest chain of buffers and inverters from a net to its loads.
proc rim_buffer_depth {net_name} {
    set pending [list [list [[ord::get_db_block] findNet $net_name] 0]]
    set deepest 0
    while {[llength $pending]} {
        lassign [lindex $pending 0] net depth
        set pending [lrange $pending 1 end]
        set deepest [expr {max($deepest, $depth)}]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [list [$output getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return $deepest
}

# The net that reaches the most register reset pins, followed back through
# buffers to the cell that drives them all.
proc rim_reset_net {} {
    set counts [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set iterm [$inst findITerm RESET_B]
        if {$iterm eq "NULL" || $iterm eq ""} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && $net ne ""} {
            dict incr counts [$net getName]
        }
    }
    set most 0
    dict for {name count} $counts {
        if {$count > $most} {
            set net [[ord::get_db_block] findNet $name]
            set most $count
        }
    }
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
            return [$net getName]
        }
        set net [[$driver findITerm A] getNet]
    }
}

# Takes out every buffer behind a net, so that its leaves (registers, logic
# and inverters) join the net itself. Returns the number of buffers removed.
proc rim_strip_buffers {net_name} {
    set block [ord::get_db_block]
    set root [$block findNet $net_name]
    set pending [list $root]
    set buffers {}
    set leaves {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_buf_} $master]} {
                lappend buffers $inst
                lappend pending [[$inst findITerm X] getNet]
            } else {
                lappend leaves $iterm
            }
        }
    }
    foreach inst $buffers {
        set net [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
    foreach iterm $leaves {
        if {[$iterm getNet] ne $root} {
            $iterm disconnect
            $iterm connect $root
        }
    }
    return [llength $buffers]
}
