# ==========================================================================
# pin_drivers.tcl  Trial: last drivers of the west banks' inputs in strips
# ==========================================================================
# Sourced by detail_place.tcl after its repairs and before its last legal
# placement; drop_pin_driver_regions removes the regions after it. The
# layout leaves the strips off (pin_driver_rows 0 in the settings);
# PIN_DRIVER_ROWS=8 runs the trial that runs/regfile_macro_slew.rst records.
#
# Under the macros' 227 ps slew limit the placement's repairs buffer each
# long net into the west pair's banks about 38 um from its pin, and those
# buffers gathered at the mouth of the west pin channel, where the detailed
# route could not bring their wires down past the corner of u_bank1. The
# trial legalizes the cell that drives each input of a west macro (write
# data, address, enable, write enable), where the repair made it a buffer
# or an inverter of that one net, into a strip of rows along the band's
# edge next to its macro row: over u_bank0 for bank 0, and from the middle
# of u_bank1 to the east edge of u_bank2 for bank 1, so that the wires come
# down over the macros along the whole strip. The first global route then
# ended with one overflowed edge, but the detailed route ended at 4,004
# violations and the route ECO stage stalled at about 600 faulty nets.

# After the legal placement the regions go, so that the later stages'
# cells may use those rows too.
proc drop_pin_driver_regions {} {
    set block [ord::get_db_block]
    foreach group [$block getGroups] {
        if {[string match pin_drivers_* [$group getName]]} { odb::dbGroup_destroy $group }
    }
    foreach region [$block getRegions] {
        if {[string match pin_drivers_* [$region getName]]} { odb::dbRegion_destroy $region }
    }
}

if {[info exists ::env(PIN_DRIVER_ROWS)] && $::env(PIN_DRIVER_ROWS) ne ""} {
    set pin_driver_rows $::env(PIN_DRIVER_ROWS)
}
if {$pin_driver_rows <= 0} {
    puts "pin driver strips: none"
    return
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set south_top ""
set north_bottom ""
set members {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp $macro_name_pattern [$inst getName] -> bank half_name]} continue
    set box [$inst getBBox]
    set row [expr {[dict get $macro_halves $half_name] == 0 ? "south" : "north"}]
    if {$row eq "south"} {
        set top [$box yMax]
        if {$south_top eq "" || $top > $south_top} { set south_top $top }
    } else {
        set bottom [$box yMin]
        if {$north_bottom eq "" || $bottom < $north_bottom} { set north_bottom $bottom }
    }
    if {$bank == 0} { set b0_lo [$box xMin]; set b0_hi [$box xMax] }
    if {$bank == 1} { set b1_lo [$box xMin]; set b1_hi [$box xMax] }
    if {$bank == 2} { set b2_hi [$box xMax] }
    if {$bank ni {0 1}} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {![regexp {^(wd_in|we_in|addr_in|ce_in)} [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach other [$net getITerms] {
            if {![$other isOutputSignal]} continue
            set driver [$other getInst]
            if {[regexp {^(BUF|INV)} [[$driver getMaster] getName]] && [llength [$net getITerms]] == 2} {
                dict lappend members $row,$bank $driver
            }
        }
    }
}

# Strips of pin_driver_rows rows beside the macro row's keep-out.
set height [expr {round($pin_driver_rows * 0.27 * $dbu)}]
set halo [expr {round($macro_halo_y_um * $dbu)}]
dict for {key cells} $members {
    lassign [split $key ,] row bank
    set cells [lsort -unique $cells]
    if {$row eq "south"} {
        set y1 [expr {$south_top + $halo}]
        set y2 [expr {$y1 + $height}]
    } else {
        set y2 [expr {$north_bottom - $halo}]
        set y1 [expr {$y2 - $height}]
    }
    if {$bank == 0} {
        set x1 [expr {$b0_lo + round(2.5 * $dbu)}]
        set x2 [expr {$b0_hi - round(2.5 * $dbu)}]
    } else {
        set x1 [expr {($b1_lo + $b1_hi) / 2}]
        set x2 $b2_hi
    }
    set region [odb::dbRegion_create $block pin_drivers_${row}_$bank]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    set group [odb::dbGroup_create $region pin_drivers_${row}_$bank]
    set area 0.0
    foreach cell $cells {
        $group addInst $cell
        set master [$cell getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
    puts [format "pin driver strip %s bank %s: %d cells, %.1f um2 in x %.3f..%.3f, %.2f um high" \
              $row $bank [llength $cells] $area [expr {$x1 / double($dbu)}] [expr {$x2 / double($dbu)}] \
              [expr {($y2 - $y1) / double($dbu)}]]
}
