# ==========================================================================
# place.tcl  Global placement of the spine, timing and routability driven
# ==========================================================================

source flow/cluster/settings.tcl
source flow/cluster/views.tcl
open_stage 3_scan

set_routing_layers -signal $signal_layers -clock $clock_layers

# The attribute buffers' pin channels are kept for their wires: a soft
# blockage keeps global placement out of them, and repair and legal
# placement may still put buffers there. A 12 um channel that took cells
# routed worse than a 10 um one.
set block [ord::get_db_block]
set channels 0
foreach west [$block getInsts] {
    if {[[$west getMaster] getName] ne $buffer_master || [$west getOrient] ne "MY"} continue
    set west_box [$west getBBox]
    foreach east [$block getInsts] {
        if {[[$east getMaster] getName] ne $buffer_master || [$east getOrient] ne "R0"} continue
        set east_box [$east getBBox]
        if {[$east_box yMin] != [$west_box yMin] || [$east_box xMin] <= [$west_box xMax]} continue
        set blockage [odb::dbBlockage_create $block [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]]
        $blockage setSoft
        incr channels
    }
}
if {$channels != 4} { error "found $channels attribute-buffer pin channels, not 4" }

global_placement -timing_driven -routability_driven -density $place_density

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------
set die   [$block getDieArea]

# Blocks and macros: fixed, inside the die, never turned, apart.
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
    if {[$inst getOrient] ni {R0 MY}} {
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
