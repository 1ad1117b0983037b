# ==========================================================================
# place.tcl  Global placement, timing and routability driven
# ==========================================================================

source flow/regfile/settings.tcl
source flow/regfile/views.tcl
open_stage 3_scan

set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/regfile/bank_regions.tcl
source flow/regfile/macro_drivers.tcl
hold_macro_nets

global_placement -timing_driven -routability_driven -density $place_density \
                 -pad_left $place_padding_sites -pad_right $place_padding_sites
insert_macro_drivers

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------
set block [ord::get_db_block]
set die   [$block getDieArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]

# Macros: inside the die, on the grid, never turned, apart from each other.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        error "macro $name is not fixed"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        error "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        error "macro $name is placed [$inst getOrient]"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        error "macro $name lies outside the die"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set near [$other getBBox]
        if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] &&
            [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
            error "macro $name overlaps [$other getName]"
        }
    }
}

# Supplies: every cell pin on its net, and each net in one piece.
global_connect
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            error "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
        }
    }
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

estimate_parasitics -placement
report_wns
report_tns

save_stage 4_place
