# ==========================================================================
# bank_regions.tcl  Trial: fence regions for the west banks' write drivers
# ==========================================================================
# Sourced by place.tcl ahead of global placement. The layout leaves it off
# (region_banks empty in the settings); REGION_BANKS="0 1" runs the trial
# that runs/regfile_macro_slew.rst records.
#
# Each bit of a bank macro's write data is driven by a NAND2 of two OA332
# that select between the launch beat, the writeback register and the four
# writeback queue entries (hwd_rf_bank.sv, hwd_rf_wb_queue.sv): six data
# registers shared by the same bit of all four banks, and seven select nets
# of about 256 loads each. The placer puts these cones beside the shared
# registers, at x = 120 to 124 um, 51 um from the east pair's pins and 107
# to 117 um from the west pair's (release 1.2, detailed placement).
#
# The trial puts the drivers of each west macro's write data (the NAND2 on
# the pin and the OA332 cells that feed it alone) into a fence region at
# the mouth of the west pin channel, on the band's edge next to their macro
# row. It brought them to 40 um of their pins, but then each of their 13
# inputs crossed the band in place of the one output, and the trial global
# route (groute_trial.tcl, the same constraints) grew from 913.6 mm with 608
# overflowed gcell edges to 1,111.7 mm with 43,125: the cones stay by their
# registers, and the repairs buffer the nets into the west banks under the
# macros' slew limit.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
if {[info exists ::env(REGION_BANKS)]} { set region_banks $::env(REGION_BANKS) }
if {![llength $region_banks]} {
    puts "bank regions: none"
    return
}

proc region_area_um2 {inst} {
    global dbu
    set master [$inst getMaster]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# The driver of a net, if it is one cell's output.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# Cells that drive one write-data pin and nothing else: the pin's driver and
# those of its inputs' drivers whose output reaches only it.
proc write_cone {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} { return {} }
    set driver [net_driver $net]
    if {$driver eq "" || [[$driver getMaster] isBlock] || [[$driver getMaster] isSequential]} { return {} }
    set cone [list $driver]
    foreach input [$driver getITerms] {
        if {![$input isInputSignal]} continue
        set in_net [$input getNet]
        if {$in_net eq "NULL" || [llength [$in_net getITerms]] != 2} continue
        set feeder [net_driver $in_net]
        if {$feeder eq "" || [[$feeder getMaster] isBlock] || [[$feeder getMaster] isSequential]} continue
        lappend cone $feeder
    }
    return $cone
}

# Macros of the west pair by row, and the band between the rows.
set region_cells {south {} north {}}
set south_top ""
set north_bottom ""
set channel_x {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp $macro_name_pattern [$inst getName] -> bank half_name]} continue
    set box [$inst getBBox]
    set row [expr {[dict get $macro_halves $half_name] == 0 ? "south" : "north"}]
    if {$row eq "south"} {
        set top [expr {double([$box yMax]) / $dbu}]
        if {$south_top eq "" || $top > $south_top} { set south_top $top }
    } else {
        set bottom [expr {double([$box yMin]) / $dbu}]
        if {$north_bottom eq "" || $bottom < $north_bottom} { set north_bottom $bottom }
    }
    if {$bank ni $region_banks} continue
    # The pin edge of the macro faces the channel.
    if {$bank % 2 == 0} {
        lappend channel_x [expr {double([$box xMax]) / $dbu}]
    } else {
        lappend channel_x [expr {double([$box xMin]) / $dbu}]
    }
    set count 0
    foreach iterm [$inst getITerms] {
        if {![string match wd_in* [[$iterm getMTerm] getName]]} continue
        set cone [write_cone $iterm]
        if {![llength $cone]} { error "[$inst getName]/[[$iterm getMTerm] getName]: no driver of its own" }
        dict lappend region_cells $row {*}$cone
        incr count
    }
    if {$count != 256} { error "[$inst getName]: $count write-data pins, not 256" }
}
if {[llength $channel_x] != 2 * [llength $region_banks]} {
    error "found [llength $channel_x] west macros, not [expr {2 * [llength $region_banks]}]"
}
set channel_middle [expr {([tcl::mathfunc::min {*}$channel_x] + [tcl::mathfunc::max {*}$channel_x]) / 2}]

# One region a row, centred on the channel, as wide as region_width_um and
# as tall as the cells need at region_density.
set rows_um [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set region_report [open $reports_dir/bank_regions.rpt w]
puts $region_report [format "%-8s %6s %10s %10s %10s %10s %10s %10s" region cells area_um2 x1 y1 x2 y2 density]
dict for {row cells} $region_cells {
    set cells [lsort -unique $cells]
    set area 0.0
    foreach inst $cells { set area [expr {$area + [region_area_um2 $inst]}] }
    set height [expr {ceil($area / $region_density / $region_width_um / $rows_um) * $rows_um}]
    set x1 [expr {$channel_middle - $region_width_um / 2}]
    set x2 [expr {$channel_middle + $region_width_um / 2}]
    if {$row eq "south"} {
        set y1 [expr {$south_top + $macro_halo_y_um}]
        set y2 [expr {$y1 + $height}]
    } else {
        set y2 [expr {$north_bottom - $macro_halo_y_um}]
        set y1 [expr {$y2 - $height}]
    }
    set region [odb::dbRegion_create $block west_write_$row]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
                              [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    set group [odb::dbGroup_create $region west_write_$row]
    foreach inst $cells { $group addInst $inst }
    puts $region_report [format "%-8s %6d %10.1f %10.3f %10.3f %10.3f %10.3f %10.2f" $row [llength $cells] $area \
                             $x1 $y1 $x2 $y2 [expr {$area / (($x2 - $x1) * ($y2 - $y1))}]]
}
close $region_report
puts [exec cat $reports_dir/bank_regions.rpt]
