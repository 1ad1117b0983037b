# ==========================================================================
# pdn.tcl  Register-file power grid, M1 to M6
# ==========================================================================

source flow/regfile/settings.tcl
source flow/regfile/views.tcl
open_stage 1_floorplan

# --------------------------------------------------------------------------
# Supplies
# --------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# --------------------------------------------------------------------------
# Standard-cell grid
# --------------------------------------------------------------------------
# M6 straps become the block pins that the top's grid drops onto.
define_pdn_grid -name core -pins {M6}
# Both strap patterns come from the outline (strap_plan and
# m6_pair_middles in the settings), so that a pair of each rail stands near
# every edge, and the east pair's mirrored copies see the same pattern as
# the west pair's.
set block [ord::get_db_block]
set core_box [$block getCoreArea]
set core_dbu [$block getDbUnitsPerMicron]
set core_width_um  [expr {double([$core_box dx]) / $core_dbu}]
set core_height_um [expr {double([$core_box dy]) / $core_dbu}]
lassign [strap_plan $core_width_um $strap_m5_width $strap_m5_spacing $strap_m5_pitch] m5_offset m5_count m5_pitch
set pair_half [expr {$strap_m6_width + $strap_m6_spacing / 2}]
set edge_offset [expr {$strap_edge_um - $pair_half}]
set edge_pitch  [expr {$core_height_um - 2 * $strap_edge_um}]
puts [format "M5 straps: %d pairs from %.3f um at %.3f um; M6 pair middles: %s" \
          $m5_count $m5_offset $m5_pitch [lmap y [m6_pair_middles $core_height_um] { format %.3f $y }]]

# No M6 pair may stand on a macro row's edge that faces the band.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    set box [$inst getBBox]
    foreach edge [list [$box yMin] [$box yMax]] {
        set edge [expr {double($edge) / $core_dbu}]
        if {$edge < 1.0 || $edge > $core_height_um - 1.0} continue
        foreach middle [m6_pair_middles $core_height_um] {
            if {abs($middle - $edge) < $strap_band_clearance_um} {
                error [format "M6 pair at %.3f um stands %.2f um from the macro edge at %.3f um (at least %.1f)" \
                           $middle [expr {abs($middle - $edge)}] $edge $strap_band_clearance_um]
            }
        }
    }
}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing \
               -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -spacing $strap_m6_spacing \
               -pitch $strap_m6_pitch -offset [expr {$strap_m6_pitch / 2}] -extend_to_boundary
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -spacing $strap_m6_spacing \
               -pitch $edge_pitch -offset $edge_offset -number_of_straps 2 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# --------------------------------------------------------------------------
# Macro grid
# --------------------------------------------------------------------------
# The bank macros carry their supplies as M4 bars across the whole width,
# and their own M5 straps drop onto those bars. The macros draw 4 mW each,
# so their straps are 0.312 um wide, at twice the core pitch, which leaves
# M5 over the macros to the wires that cross the rows into the band. At
# the core pitch the detailed route kept 30 faults in the west pin channel.
# The macros' pins lie along the edge that faces the pin channel, so each
# orientation has a grid of its own, and the pair nearest the pins stands
# as far from them on every macro. With one grid for all, the pair of the
# unmirrored macros stood 2.7 um inside their pin edge, and the detailed
# route left 1,131 faults at the pin channels' mouths.
set macro_width_um [expr {double([[[ord::get_db] findMaster $macro_master] getWidth]) / $core_dbu}]
set macro_pair_um  [expr {$strap_m5_macro_width + $strap_m5_spacing}]
set macro_offset   [expr {$strap_m5_pitch / 2}]
set macro_count    [expr {int(floor(($macro_width_um - $macro_offset - $macro_pair_um) / $strap_m5_macro_pitch)) + 1}]
set mirror_shift   [expr {$macro_width_um - 2 * $macro_offset - ($macro_count - 1) * $strap_m5_macro_pitch - $macro_pair_um}]
set mirror_shift   [expr {floor($mirror_shift / $m5_track_pitch) * $m5_track_pitch}]
foreach {grid orients offset} [list banks_pins_east {MY R180} $macro_offset \
                                    banks_pins_west {R0 MX} [expr {$macro_offset + $mirror_shift}]] {
    define_pdn_grid -name $grid -macro -cells $macro_master -orient $orients -halo {0 0 0 0}
    add_pdn_stripe -grid $grid -layer M5 -width $strap_m5_macro_width -spacing $strap_m5_spacing \
                   -pitch $strap_m5_macro_pitch -offset $offset
    # A via of three or more cuts across the wide strap covers the whole
    # crossing with M4, 96 nm tall, which breaks the rule on M4 widths in
    # even multiples of the minimum (M4.W.3) at the top, where the macro's
    # own bars are not drawn. Two cuts keep the via's M4 to 24 nm.
    add_pdn_connect -grid $grid -layers {M4 M5} -max_columns 2
    add_pdn_connect -grid $grid -layers {M5 M6}
}
puts [format "macro M5 straps: %d pairs, from %.3f um (pins east) and %.3f um (pins west)" \
          $macro_count $macro_offset [expr {$macro_offset + $mirror_shift}]]

pdngen

# The grid's rails and straps that end on the die edge come out as pins
# too. Only the M6 straps are kept as pins, where the top's grid lands.
set block [ord::get_db_block]
foreach supply {VDD VSS} {
    foreach bpin [[$block findBTerm $supply] getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ni $pin_layers_supply} {
                odb::dbBox_destroy $box
            }
        }
        if {[llength [$bpin getBoxes]] == 0} {
            odb::dbBPin_destroy $bpin
        }
    }
}

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_pdn
