source flow/rim_top/setup.tcl

rim_open floorplan
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
set vdd [$block findNet VDD]
set vss [$block findNet VSS]

# STRAP GRID
# The strap positions follow the partitions' TopMetal1 pins, which repeat every
# column step in whole strap pitches, so one list serves the whole outline.
set die [$block getDieArea]
set die_width [rim_microns [$die xMax]]
set die_height [rim_microns [$die yMax]]
set u_ch3 [rim_find_macro rim_channel {^u_ch3$}]
set notch_x 0
set notch_top 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set notch_x [expr {[rim_microns [$box xMin]] - $rim_notch_clearance}]
    set notch_top [expr {[rim_microns [$box yMax]] + $rim_notch_clearance}]
}
if {$notch_top == 0} {
    error "the notch has no obstruction"
}

proc rim_pin_centres {inst net_name} {
    set centres {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq "" || [$net getName] ne $net_name} continue
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer box
            if {[$layer getName] eq "TopMetal1"} {
                lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
    return [lsort -integer -unique $centres]
}
set vdd_pins [rim_pin_centres $u_ch3 VDD]
set vss_pins [rim_pin_centres $u_ch3 VSS]
if {![llength $vdd_pins] || ![llength $vss_pins]} {
    error "u_ch3 has no TopMetal1 supply pins"
}
set pitch [rim_dbu $rim_strap_pitch]
set half_width [expr {[rim_dbu $rim_strap_width] / 2}]
proc rim_strap_grid {pins pitch margin limit} {
    set centre [expr {[lindex $pins 0] % $pitch}]
    set centres {}
    for {} {$centre + $margin <= $limit} {incr centre $pitch} {
        if {$centre >= $margin} {
            lappend centres $centre
        }
    }
    return $centres
}
set edge_margin [expr {$half_width + [rim_dbu $rim_strap_side_gap]}]
set vdd_straps [rim_strap_grid $vdd_pins $pitch $edge_margin [$die xMax]]
set vss_straps [rim_strap_grid $vss_pins $pitch $edge_margin [$die xMax]]
rim_figure strap_columns "[llength $vdd_straps] VDD, [llength $vss_straps] VSS, pitch $rim_strap_pitch"

# HEADER AND TAPS
# Both headers run along the tap edge on TopMetal1, VDD nearer the edge. Each
# tap is a TopMetal2 pin from the edge itself down onto its own header, so the
# chip reaches every tap on TopMetal2 without crossing the other rail. The taps
# of each rail follow the current of the three columns, with more over the left
# column that feeds the short arm.
lassign $rim_header_vdd vdd_from vdd_to
lassign $rim_header_vss vss_from vss_to
set top1 [$tech findLayer TopMetal1]
set top2 [$tech findLayer TopMetal2]
set vdd_wire [odb::dbSWire_create $vdd ROUTED]
set vss_wire [odb::dbSWire_create $vss ROUTED]
foreach wire [list $vdd_wire $vss_wire] from [list $vdd_from $vss_from] to [list $vdd_to $vss_to] {
    odb::dbSBox_create $wire $top1 0 [rim_dbu [expr {$die_height - $to}]] [$die xMax] [rim_dbu [expr {$die_height - $from}]] STRIPE
}

set column_edges [list 0 [expr {$rim_side_margin + [rim_microns [[$u_ch3 getMaster] getWidth]] + $rim_channel_gap / 2}]]
lappend column_edges [expr {[lindex $column_edges 1] + [rim_microns [[$u_ch3 getMaster] getWidth]] + $rim_channel_gap}] $die_width
set total [tcl::mathop::+ {*}$rim_column_current]
set tap_x {}
for {set tap 0} {$tap < $rim_taps_per_rail} {incr tap} {
    set share [expr {($tap + 0.5) / $rim_taps_per_rail * $total}]
    foreach current $rim_column_current left [lrange $column_edges 0 2] right [lrange $column_edges 1 3] {
        if {$share <= $current} {
            lappend tap_x [expr {$left + ($right - $left) * $share / $current}]
            break
        }
        set share [expr {$share - $current}]
    }
}
rim_figure tap_x_um [lmap x $tap_x { format %.0f $x }]

proc rim_nearest {centres x} {
    set best [lindex $centres 0]
    foreach centre $centres {
        if {abs($centre - $x) < abs($best - $x)} {
            set best $centre
        }
    }
    return $best
}
set half_tap [expr {[rim_dbu $rim_tap_width] / 2}]
set vdd_term [odb::dbBTerm_create $vdd VDD]
set vss_term [odb::dbBTerm_create $vss VSS]
$vdd_term setSigType POWER
$vss_term setSigType GROUND
$vdd_term setIoType INOUT
$vss_term setIoType INOUT
foreach x $tap_x {
    foreach term [list $vdd_term $vss_term] wire [list $vdd_wire $vss_wire] straps [list $vdd_straps $vss_straps] \
            to [list $vdd_to $vss_to] {
        set centre [rim_nearest $straps [rim_dbu $x]]
        set bottom [rim_dbu [expr {$die_height - $to}]]
        set pin [odb::dbBPin_create $term]
        odb::dbBox_create $pin $top2 [expr {$centre - $half_tap}] $bottom [expr {$centre + $half_tap}] [$die yMax]
        odb::dbSBox_create $wire $top2 [expr {$centre - $half_tap}] $bottom [expr {$centre + $half_tap}] [$die yMax] STRIPE
        $pin setPlacementStatus FIRM
    }
}

# TOPMETAL2 STRAPS
# Straps run from their own header down across both arms: to the die bottom
# left of the notch, to the notch strip above it. VDD straps pass over the VSS
# header. Above the notch they stop short of its edge, which the router's check
# takes for an obstruction that a strap ending on it would touch.
foreach net [list $vdd $vss] wire [list $vdd_wire $vss_wire] straps [list $vdd_straps $vss_straps] \
        end [list [expr {$die_height - $vdd_from}] [expr {$die_height - $vss_from}]] {
    foreach centre $straps {
        set bottom [expr {$centre + $half_width < [rim_dbu $notch_x] ? 0 : [rim_dbu [expr {$notch_top + $rim_notch_clearance}]]}]
        odb::dbSBox_create $wire $top2 [expr {$centre - $half_width}] $bottom [expr {$centre + $half_width}] [rim_dbu $end] STRIPE
    }
}

# HUB GRID
# The hub has its own rails, Metal5 straps and TopMetal1 straps on the same
# columns as the TopMetal2 straps above them.
set core [$block getCoreArea]
set hub_left [$core xMin]
set hub_right [$core xMax]
proc rim_inside {centres left right margin} {
    set kept {}
    foreach centre $centres {
        if {$centre - $margin >= $left && $centre + $margin <= $right} {
            lappend kept $centre
        }
    }
    return $kept
}
set hub_vdd [rim_inside $vdd_straps $hub_left $hub_right $half_width]
set hub_vss [rim_inside $vss_straps $hub_left $hub_right $half_width]

# Metal5 runs along the rails, so pdngen cannot take it into the hub grid
# (the rails are then cut off from TopMetal1). The Metal5 straps are drawn
# midway between two rails instead, clear of the rails' stacked vias, and join
# the TopMetal1 straps of their net through the grid of existing wires.
set metal5 [$tech findLayer Metal5]
set half_metal5 [expr {[rim_dbu $rim_metal5_width] / 2}]
set step [expr {[rim_dbu $rim_metal5_pitch] / 2}]
set hub_bottom [$core yMin]
set count 0
for {set y [expr {$hub_bottom + [rim_dbu $rim_row_height] / 2}]} {$y + $half_metal5 < [$core yMax]} {incr y $step} {
    set wire [expr {$count % 2 ? $vss_wire : $vdd_wire}]
    odb::dbSBox_create $wire $metal5 $hub_left [expr {$y - $half_metal5}] $hub_right [expr {$y + $half_metal5}] STRIPE
    incr count
}

define_pdn_grid -name hub_grid -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid hub_grid -layer Metal1 -width $rim_rail_width -followpins
add_pdn_stripe -grid hub_grid -layer TopMetal1 -width $rim_strap_width -pitch $rim_strap_pitch \
    -offset [rim_microns [expr {[lindex $hub_vdd 0] - $hub_left}]] -number_of_straps [llength $hub_vdd] -nets VDD
add_pdn_stripe -grid hub_grid -layer TopMetal1 -width $rim_strap_width -pitch $rim_strap_pitch \
    -offset [rim_microns [expr {[lindex $hub_vss 0] - $hub_left}]] -number_of_straps [llength $hub_vss] -nets VSS
add_pdn_connect -grid hub_grid -layers {Metal1 TopMetal1}

# PARTITIONS
# The TopMetal2 straps lie on the partitions' TopMetal1 pins and join them with
# TopVia2 arrays along the overlap.
define_pdn_grid -name channel_grid -macro -cells {rim_channel} -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid channel_grid -layers {TopMetal1 TopMetal2}

# STRAPS AND HEADER
define_pdn_grid -name top_grid -existing
add_pdn_connect -grid top_grid -layers {Metal5 TopMetal1}
add_pdn_connect -grid top_grid -layers {TopMetal1 TopMetal2}

pdngen

rim_save pdn
rim_save_def pdn
