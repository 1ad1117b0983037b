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
# whole die and drops onto the partitions' M6 straps, and M8 and M9 carry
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
# The partitions' M6 straps are their supply pins, and the top's M7
# straps cross them.
define_pdn_grid -name partitions -macro -cells $partition_master -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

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
