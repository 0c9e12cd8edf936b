# SPARE CLUSTERS
# Each cluster holds one cell of every kind that a metal-only change may need,
# with every output open and every input on a tie net of at most eight loads.
# The mix follows release 1.1's change in layout (run r09), and twelve clusters
# within reach of the register port cover it by kind.
set rim_spare_prefix spare_
set rim_spare_mix {
    flop      sg13g2_sdfrbpq_1 1
    gate      sg13g2_slgcp_1   1
    clockbuf  sg13g2_buf_4     1
    buf       sg13g2_buf_1     1
    inv       sg13g2_inv_1     2
    nand2     sg13g2_nand2_1   2
    nor2      sg13g2_nor2_1    2
    nand3     sg13g2_nand3_1   1
    aoi21     sg13g2_a21oi_1   1
    oai21     sg13g2_o21ai_1   1
    aoi22     sg13g2_a22oi_1   1
    mux2      sg13g2_mux2_1    1
    xor2      sg13g2_xor2_1    1
    diode     sg13g2_antennanp 1
    tiehi     sg13g2_tiehi     1
}
set rim_spare_sequential {sg13g2_sdfrbpq_1 sg13g2_slgcp_1}
set rim_spare_tie_fanout 8
set rim_spare_reach 150.0
set rim_spare_pitch 212.0       ;# a square of this side has every point within 150 um of its centre
set rim_spare_sample 10.0
set rim_spare_cluster_width 26.0

# FREE ROW SEGMENTS
# Rows less the macros and their halos and the hard placement blockages, as
# {y x_min x_max} in microns.
proc rim_spare_segments {halo} {
    set block [ord::get_db_block]
    set obstacles {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend obstacles [list [expr {[rim_microns [$box xMin]] - $halo}] [expr {[rim_microns [$box yMin]] - $halo}] \
            [expr {[rim_microns [$box xMax]] + $halo}] [expr {[rim_microns [$box yMax]] + $halo}]]
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend obstacles [list [rim_microns [$box xMin]] [rim_microns [$box yMin]] [rim_microns [$box xMax]] [rim_microns [$box yMax]]]
    }
    set segments {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y0 [rim_microns [$box yMin]]
        set y1 [rim_microns [$box yMax]]
        set pieces [list [list [rim_microns [$box xMin]] [rim_microns [$box xMax]]]]
        foreach obstacle $obstacles {
            lassign $obstacle ox0 oy0 ox1 oy1
            if {$oy1 <= $y0 || $oy0 >= $y1} continue
            set cut {}
            foreach piece $pieces {
                lassign $piece x0 x1
                if {$ox1 <= $x0 || $ox0 >= $x1} {
                    lappend cut $piece
                    continue
                }
                if {$ox0 > $x0} { lappend cut [list $x0 $ox0] }
                if {$ox1 < $x1} { lappend cut [list $ox1 $x1] }
            }
            set pieces $cut
        }
        foreach piece $pieces {
            lassign $piece x0 x1
            if {$x1 - $x0 >= $::rim_spare_cluster_width} {
                lappend segments [list $y0 $x0 $x1]
            }
        }
    }
    return $segments
}

# The free point nearest to (x, y) with room for a cluster to its right, or
# an empty list when no segment lies inside the box {x0 y0 x1 y1}.
proc rim_spare_nearest {segments x y {box {}}} {
    set best {}
    set best_distance Inf
    foreach segment $segments {
        lassign $segment row_y x0 x1
        set x1 [expr {$x1 - $::rim_spare_cluster_width}]
        if {[llength $box]} {
            lassign $box bx0 by0 bx1 by1
            if {$row_y < $by0 || $row_y >= $by1 || $x1 < $bx0 || $x0 >= $bx1} continue
            set x0 [expr {max($x0, $bx0)}]
            set x1 [expr {min($x1, $bx1)}]
        }
        set px [expr {min(max($x, $x0), $x1)}]
        set distance [expr {hypot($px - $x, $row_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $px $row_y]
        }
    }
    return $best
}

# SAMPLES AND REACH
proc rim_spare_samples {segments} {
    set samples {}
    foreach segment $segments {
        lassign $segment y x0 x1
        set row_y [expr {$y + 0.5 * $::rim_row_height}]
        for {set x $x0} {$x < $x1} {set x [expr {$x + $::rim_spare_sample}]} {
            lappend samples [list $x $row_y]
        }
        lappend samples [list $x1 $row_y]
    }
    return $samples
}

proc rim_spare_centre {point} {
    lassign $point x y
    return [list [expr {$x + 0.5 * $::rim_spare_cluster_width}] [expr {$y + 1.5 * $::rim_row_height}]]
}

# The largest distance from a sample to its nearest cluster centre, as
# {distance x y}.
proc rim_spare_worst {samples points} {
    set worst {-1 0 0}
    foreach sample $samples {
        lassign $sample sx sy
        set nearest Inf
        foreach point $points {
            lassign [rim_spare_centre $point] cx cy
            set distance [expr {hypot($cx - $sx, $cy - $sy)}]
            if {$distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > [lindex $worst 0]} {
            set worst [list $nearest $sx $sy]
        }
    }
    return $worst
}

# CLUSTER PLACES
# Tiles of at most the pitch cover the rows' extent, and each tile's cluster
# takes the free point nearest its centre. Clusters are then added at the
# worst sample until every sample is within reach. Around the centroid of the
# instances that match anchor_pattern, clusters are added on a spiral until
# port_count of them lie within reach.
proc rim_spare_places {halo anchor_pattern port_count} {
    set block [ord::get_db_block]
    set segments [rim_spare_segments $halo]
    if {![llength $segments]} {
        error "spares: no free row segment"
    }
    set xs {}
    set ys {}
    foreach segment $segments {
        lassign $segment y x0 x1
        lappend xs $x0 $x1
        lappend ys $y [expr {$y + $::rim_row_height}]
    }
    set left [tcl::mathfunc::min {*}$xs]
    set right [tcl::mathfunc::max {*}$xs]
    set bottom [tcl::mathfunc::min {*}$ys]
    set top [tcl::mathfunc::max {*}$ys]
    set columns [expr {int(ceil(($right - $left) / $::rim_spare_pitch))}]
    set rows [expr {int(ceil(($top - $bottom) / $::rim_spare_pitch))}]
    set tile_x [expr {($right - $left) / $columns}]
    set tile_y [expr {($top - $bottom) / $rows}]

    set places {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x0 [expr {$left + $column * $tile_x}]
            set y0 [expr {$bottom + $row * $tile_y}]
            set point [rim_spare_nearest $segments [expr {$x0 + 0.5 * $tile_x - 0.5 * $::rim_spare_cluster_width}] \
                [expr {$y0 + 0.5 * $tile_y}] [list $x0 $y0 [expr {$x0 + $tile_x}] [expr {$y0 + $tile_y}]]]
            if {[llength $point]} {
                lappend places [list {*}$point grid]
            }
        }
    }

    set samples [rim_spare_samples $segments]
    while 1 {
        lassign [rim_spare_worst $samples $places] distance x y
        if {$distance <= $::rim_spare_reach} break
        set point [rim_spare_nearest $segments [expr {$x - 0.5 * $::rim_spare_cluster_width}] $y]
        lappend places [list {*}$point reach]
    }

    if {$port_count > 0} {
        set sum_x 0.0
        set sum_y 0.0
        set anchors 0
        foreach inst [$block getInsts] {
            if {![regexp $anchor_pattern [rim_plain_name $inst]]} continue
            lassign [$inst getLocation] x y
            set sum_x [expr {$sum_x + [rim_microns $x]}]
            set sum_y [expr {$sum_y + [rim_microns $y]}]
            incr anchors
        }
        if {$anchors == 0} {
            error "spares: no instance matches $anchor_pattern"
        }
        set port_x [expr {$sum_x / $anchors}]
        set port_y [expr {$sum_y / $anchors}]
        # A cluster counts at the port only when all of it lies within reach.
        # Candidates lie on a lattice of cluster pitch around the port, nearest first.
        set port_reach [expr {$::rim_spare_reach - $::rim_spare_cluster_width}]
        set pitch_x [expr {$::rim_spare_cluster_width + 4.0}]
        set pitch_y [expr {4.0 * $::rim_row_height}]
        set candidates {}
        for {set i -8} {$i <= 8} {incr i} {
            for {set j -16} {$j <= 16} {incr j} {
                set dx [expr {$i * $pitch_x}]
                set dy [expr {$j * $pitch_y}]
                lappend candidates [list [expr {hypot($dx, $dy)}] [expr {$port_x + $dx}] [expr {$port_y + $dy}]]
            }
        }
        foreach candidate [lsort -real -index 0 $candidates] {
            if {[llength [rim_spare_within $places $port_x $port_y $port_reach]] >= $port_count} break
            lassign $candidate distance x y
            set point [rim_spare_nearest $segments [expr {$x - 0.5 * $::rim_spare_cluster_width}] $y]
            lassign [rim_spare_centre $point] cx cy
            if {hypot($cx - $port_x, $cy - $port_y) > $port_reach} continue
            set crowded 0
            foreach place $places {
                if {abs([lindex $place 0] - [lindex $point 0]) < $pitch_x
                    && abs([lindex $place 1] - [lindex $point 1]) < $pitch_y} {
                    set crowded 1
                }
            }
            if {!$crowded} {
                lappend places [list {*}$point port]
            }
        }
        if {[llength [rim_spare_within $places $port_x $port_y $port_reach]] < $port_count} {
            error "spares: no room for $port_count clusters near the register port"
        }
        set ::rim_spare_port [list $port_x $port_y]
    }
    set ::rim_spare_worst_um [lindex [rim_spare_worst $samples $places] 0]
    return $places
}

proc rim_spare_within {places x y reach} {
    set near {}
    foreach place $places {
        lassign [rim_spare_centre $place] cx cy
        if {hypot($cx - $x, $cy - $y) <= $reach} {
            lappend near $place
        }
    }
    return $near
}

# CLUSTER CELLS
# Cells go in three rows from the cluster's corner and are legalized later.
# Gates and tie cells are dont_touch; the flop and the clock gate stay free,
# since the tree builder stops on a dont_touch register.
proc rim_spare_cluster {name x y} {
    set block [ord::get_db_block]
    set inputs {}
    set cells {}
    set offset 0.0
    set line 0
    foreach {kind master_name count} $::rim_spare_mix {
        set master [rim_find_master $master_name]
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master ${name}_${kind}_$index]
            lappend cells $inst
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] in {POWER GROUND}} continue
                if {[$mterm getIoType] eq "INPUT"} {
                    lappend inputs [$inst findITerm [$mterm getName]]
                }
            }
        }
    }
    set ties [expr {int(ceil([llength $inputs] / double($::rim_spare_tie_fanout)))}]
    set tie_master [rim_find_master sg13g2_tielo]
    for {set tie 0} {$tie < $ties} {incr tie} {
        set inst [odb::dbInst_create $block $tie_master ${name}_tielo_$tie]
        set net [odb::dbNet_create $block ${name}_low_$tie]
        [$inst findITerm L_LO] connect $net
        foreach iterm [lrange $inputs [expr {$tie * $::rim_spare_tie_fanout}] [expr {($tie + 1) * $::rim_spare_tie_fanout - 1}]] {
            $iterm connect $net
        }
        $net setDoNotTouch 1
        lappend cells $inst
    }
    foreach inst $cells {
        set width [rim_microns [[$inst getMaster] getWidth]]
        if {$offset + $width > $::rim_spare_cluster_width} {
            set offset 0.0
            incr line
        }
        $inst setLocation [rim_dbu [rim_snap [expr {$x + $offset}] $::rim_site_width]] \
            [rim_dbu [expr {$y + $line * $::rim_row_height}]]
        $inst setPlacementStatus PLACED
        set offset [expr {$offset + $width}]
        if {[[$inst getMaster] getName] ni $::rim_spare_sequential} {
            $inst setDoNotTouch 1
        }
    }
    return [llength $cells]
}

proc rim_add_spares {halo anchor_pattern port_count report} {
    set places [rim_spare_places $halo $anchor_pattern $port_count]
    set channel [open $report w]
    set cells 0
    set index 0
    foreach place $places {
        lassign $place x y kind
        set name [format "%sc%02d" $::rim_spare_prefix $index]
        incr cells [rim_spare_cluster $name $x $y]
        lassign [rim_spare_centre $place] cx cy
        puts $channel [format "%s %.2f %.2f %s" $name $cx $cy $kind]
        incr index
    }
    close $channel
    rim_figure spare_clusters [llength $places]
    rim_figure spare_cells $cells
    rim_figure spare_reach_worst_um [format %.1f $::rim_spare_worst_um]
    if {[info exists ::rim_spare_port]} {
        lassign $::rim_spare_port x y
        rim_figure spare_port_clusters [llength [rim_spare_within $places $x $y $::rim_spare_reach]]
        rim_figure spare_port_xy [format "%.1f %.1f" $x $y]
    }
}
