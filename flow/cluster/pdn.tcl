# ==========================================================================
# pdn.tcl  Cluster power grid, rails to M9
# ==========================================================================

source flow/cluster/settings.tcl
source flow/cluster/views.tcl
open_stage 1_floorplan

# --------------------------------------------------------------------------
# Supplies
# --------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# --------------------------------------------------------------------------
# Top grid
# --------------------------------------------------------------------------
# Rails and the M5 and M6 straps serve the spine's cells. M7 runs over the
# spine, the partitions get M7 of their own (below), and M8 and M9 carry
# power only. One M8 pair and one M9 pair cross over the sensor's centre,
# so that its own straps below meet the top of the grid right above it.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set sensor_box ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sensor_master} { set sensor_box [$inst getBBox] }
}
if {$sensor_box eq ""} { error "no $sensor_master instance" }
set sensor_middle_x [expr {([$sensor_box xMin] + [$sensor_box xMax]) / 2.0 / $dbu}]
set sensor_middle_y [expr {([$sensor_box yMin] + [$sensor_box yMax]) / 2.0 / $dbu}]
set m8_offset [expr {fmod($sensor_middle_y - $strap_m8_width - $strap_m8_spacing / 2, $strap_m8_pitch)}]
set m9_offset [expr {fmod($sensor_middle_x - $strap_m9_width - $strap_m9_spacing / 2, $strap_m9_pitch)}]

define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing \
               -pitch $strap_m5_pitch -offset $strap_m5_offset
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -spacing $strap_m6_spacing \
               -pitch $strap_m6_pitch -offset $strap_m6_offset
add_pdn_stripe -grid core -layer M7 -width $strap_m7_width -spacing $strap_m7_spacing \
               -pitch $strap_m7_pitch -offset $strap_m7_offset -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width $strap_m8_width -spacing $strap_m8_spacing \
               -pitch $strap_m8_pitch -offset $m8_offset -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $strap_m9_width -spacing $strap_m9_spacing \
               -pitch $strap_m9_pitch -offset $m9_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# --------------------------------------------------------------------------
# Partitions
# --------------------------------------------------------------------------
# The partitions' M6 straps are their supply pins. Sign-off feeds a
# partition's current into the middle and both ends of every pin, and the
# 1.3 ohm/um of the 0.288 um pin up to the nearest M7 via sets most of the
# drop. On the die's M7 pitch the VDD straps fell within 0.3 um of every
# inner pin end and the VSS straps 0.9 to 4.9 um from it, so VSS was 5 to
# 7 mV worse at every copy. The M7 straps over a partition therefore follow
# its own outline: the VSS straps are the mirror image of the VDD straps, a
# pair straddles the middle and each edge has a strap of each rail next to
# it, in every copy, mirrored or not.
set partition_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} { lappend partition_boxes [$inst getBBox] }
}
set partition_width  [expr {[[lindex $partition_boxes 0] xMax] - [[lindex $partition_boxes 0] xMin]}]
set partition_height [expr {[[lindex $partition_boxes 0] yMax] - [[lindex $partition_boxes 0] yMin]}]

# An even number of pitches, each no wider than the die's M7 pitch
set strap_dbu  [expr {round($strap_m7_width * $dbu)}]
set pair_dbu   [expr {$strap_dbu + round($strap_m7_spacing * $dbu)}]
set span_dbu   [expr {$partition_width - $strap_dbu - $pair_dbu}]
set pitches    [expr {2 * int(ceil($span_dbu / (2.0 * $strap_m7_pitch * $dbu)))}]
set pitch_dbu  [expr {$span_dbu / $pitches}]
set first_dbu  [expr {($partition_width - $pair_dbu - $pitches * $pitch_dbu) / 2}]
puts [format "Partition M7: %d pitches of %.3f um, first strap centre %.3f um from the edge" \
          $pitches [expr {double($pitch_dbu) / $dbu}] [expr {double($first_dbu) / $dbu}]]

# The top's own M7 keeps the layer's spacing clear of the partitions' sides
# and leaves the channel between stacked partitions. Its short pieces there
# came within 0.14 um of the partitions' straps, which reach across the
# channel edge to the next M8 strap. A side halo as wide as the strap
# spacing also took away the spine's strap beside u_regfile2, and the
# placement and clock tree that followed it left the smN_ outputs of
# u_regfile1 2 ps short of hold.
set halo_x [expr {[[[ord::get_db_tech] findLayer M7] getSpacing $strap_dbu $partition_height] / double($dbu)}]
set channel_dbu ""
foreach lower $partition_boxes {
    foreach upper $partition_boxes {
        if {[$upper xMin] != [$lower xMin] || [$upper yMin] <= [$lower yMax]} continue
        set gap [expr {[$upper yMin] - [$lower yMax]}]
        if {$channel_dbu eq "" || $gap < $channel_dbu} { set channel_dbu $gap }
    }
}
if {$channel_dbu eq ""} { error "no stacked $partition_master instances" }
set halo_y [expr {(($channel_dbu + 1) / 2) / double($dbu)}]

# The spine's rows start at the partitions' inner edges, and a grid's halo
# may not reach a row, so the halo stays off the inner edge.
set west_copies {}
set east_copies {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} continue
    if {[$inst getOrient] eq "MY"} { lappend east_copies [$inst getName] } else { lappend west_copies [$inst getName] }
}
foreach {grid copies halo} [list \
        partitions_west $west_copies [list $halo_x $halo_y 0 $halo_y] \
        partitions_east $east_copies [list 0 $halo_y $halo_x $halo_y]] {
    define_pdn_grid -name $grid -macro -instances $copies -halo $halo
    add_pdn_stripe -grid $grid -layer M7 -width $strap_m7_width -spacing $strap_m7_spacing \
                   -pitch [expr {double($pitch_dbu) / $dbu}] -offset [expr {double($first_dbu) / $dbu}]
    add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
    add_pdn_connect -grid $grid -layers {M7 M8}
}

# --------------------------------------------------------------------------
# Attribute buffers
# --------------------------------------------------------------------------
# The macros carry their supplies as M4 bars across their whole width, so
# the M5 straps that pass over them drop straight onto those bars.
define_pdn_grid -name buffers -macro -cells $buffer_master -halo {0 0 0 0}
add_pdn_connect -grid buffers -layers {M4 M5}

# --------------------------------------------------------------------------
# Sensor
# --------------------------------------------------------------------------
# The sensor's M4 bars get a stack of their own up to the M8 pair above
# it. Its M5 straps stay outside the span of its signal pins.
define_pdn_grid -name sensor -macro -cells $sensor_master -halo {0 0 0 0}
add_pdn_stripe -grid sensor -layer M5 -width $sensor_strap_width -spacing $sensor_strap_spacing \
               -pitch $sensor_m5_pitch -offset $sensor_m5_offset
add_pdn_stripe -grid sensor -layer M6 -width $strap_m6_width -spacing $strap_m6_spacing \
               -pitch $sensor_m6_pitch -offset $sensor_m6_offset
add_pdn_stripe -grid sensor -layer M7 -width $strap_m7_width -spacing $strap_m7_spacing \
               -pitch $sensor_m7_pitch -offset $sensor_m7_offset
add_pdn_connect -grid sensor -layers {M4 M5}
add_pdn_connect -grid sensor -layers {M5 M6}
add_pdn_connect -grid sensor -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid sensor -layers {M7 M8}

pdngen

# --------------------------------------------------------------------------
# Strap ends at the partitions' inner edges
# --------------------------------------------------------------------------
set edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} continue
    set box [$inst getBBox]
    lappend edges [list [$box xMin] [$box yMin] [$box yMax]] [list [$box xMax] [$box yMin] [$box yMax]]
}
set gap [expr {round($strap_m6_edge_gap * $dbu)}]
set trimmed 0
set dropped_vias 0
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        set straps {}
        set vias {}
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                lappend vias $box
            } elseif {[[$box getTechLayer] getName] eq "M6"} {
                lappend straps $box
            }
        }
        set doomed {}
        foreach box $straps {
            set x1 [$box xMin]
            set x2 [$box xMax]
            foreach edge $edges {
                lassign $edge edge_x edge_y1 edge_y2
                if {[$box yMax] <= $edge_y1 || [$box yMin] >= $edge_y2} continue
                if {$x1 >= $edge_x - $gap && $x1 < $edge_x + $gap} { set x1 [expr {$edge_x + $gap}] }
                if {$x2 <= $edge_x + $gap && $x2 > $edge_x - $gap} { set x2 [expr {$edge_x - $gap}] }
            }
            if {$x1 == [$box xMin] && $x2 == [$box xMax]} continue
            foreach via $vias {
                lassign [$via getViaXY] via_x via_y
                if {$via_y < [$box yMin] || $via_y > [$box yMax]} continue
                if {($via_x >= [$box xMin] && $via_x < $x1) || ($via_x <= [$box xMax] && $via_x > $x2)} {
                    if {[lsearch -exact $doomed $via] < 0} { lappend doomed $via }
                }
            }
            if {$x2 > $x1} {
                odb::dbSBox_create $swire [$box getTechLayer] $x1 [$box yMin] $x2 [$box yMax] STRIPE
            }
            lappend doomed $box
            incr trimmed
        }
        foreach box $doomed {
            if {[$box isVia]} { incr dropped_vias }
            odb::dbSBox_destroy $box
        }
    }
}
puts "M6 straps stopped short of a partition edge: $trimmed, vias in their ends removed: $dropped_vias"

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_pdn
