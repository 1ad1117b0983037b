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
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing \
               -pitch $strap_m5_pitch -offset [expr {$strap_m5_pitch / 2}]
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -spacing $strap_m6_spacing \
               -pitch $strap_m6_pitch -offset [expr {$strap_m6_pitch / 2}] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# --------------------------------------------------------------------------
# Macro grid
# --------------------------------------------------------------------------
# The bank macros carry their supplies as M4 bars across the whole width,
# and their own M5 straps drop onto those bars. The macros draw 4 mW each,
# so their straps stand at twice the core pitch and leave M5 over the
# macros to the wires that cross the rows into the band.
define_pdn_grid -name banks -macro -cells $macro_master -halo {0 0 0 0}
add_pdn_stripe -grid banks -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing \
               -pitch $strap_m5_macro_pitch -offset [expr {$strap_m5_pitch / 2}]
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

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
