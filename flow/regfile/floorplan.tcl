# ==========================================================================
# floorplan.tcl  Register-file outline, macros, pins and taps
# ==========================================================================

source flow/regfile/settings.tcl
source flow/regfile/views.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor $threshold_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform_dir/lef/$macro_master.lef

read_verilog $::env(SYNTH_NETLIST)
link_design $design
prepare_timing

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc area_um2 {master} {
    global dbu
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

proc snap_up {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------
# Synthesized cells and scan growth
set cell_area   0.0
set scan_growth 0.0
set macros      {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    set cell_area [expr {$cell_area + [area_um2 $master]}]
    if {[regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> edge size flavor]} {
        set scan_master [$db findMaster SDF${edge}x${size}_$flavor]
        set scan_growth [expr {$scan_growth + [area_um2 $scan_master] - [area_um2 $master]}]
    }
}
if {[llength $macros] != 8} {
    error "expected 8 $macro_master instances, found [llength $macros]"
}

set site "NULL"
foreach lib [$db getLibs] {
    if {[$lib findSite $site_name] ne "NULL"} { set site [$lib findSite $site_name] }
}
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]
set macro_lib   [$db findMaster $macro_master]
set macro_width [expr {double([$macro_lib getWidth]) / $dbu}]
set macro_height [expr {double([$macro_lib getHeight]) / $dbu}]
set macro_area  [expr {8 * $macro_width * $macro_height}]

# Macro columns behind the outer strip
set macro_x [list [snap_up $outer_strip_um $site_width]]
lappend macro_x [snap_up [expr {[lindex $macro_x 0] + $macro_width + [lindex $pin_channel_um 0]}] $site_width]
lappend macro_x [snap_up [expr {[lindex $macro_x 1] + $macro_width + $macro_pair_gap_um}] $site_width]
lappend macro_x [snap_up [expr {[lindex $macro_x 2] + $macro_width + [lindex $pin_channel_um 1]}] $site_width]
set core_width [snap_up [expr {[lindex $macro_x 3] + $macro_width}] $site_width]

# Core area at the target utilization
set tap_area [area_um2 [$db findMaster $tap_master]]
set logic_area [expr {($cell_area + $scan_growth) * (1.0 + $growth_allowance)}]
set core_area [expr {$macro_area + $logic_area / $target_utilization}]
set core_height [expr {$core_area / $core_width}]
set tap_count [expr {$core_height / $row_height * ($core_width / $tap_distance_um + 2)}]
set core_area [expr {$core_area + $tap_count * $tap_area / $target_utilization}]
set core_height [expr {$core_area / $core_width}]

# The band between the macro rows keeps at least ten rows. The north row
# sits on the macro step, and the die ends on the next row above it.
set least_height [expr {2 * ($macro_height + $macro_halo_y_um) + 10 * $row_height}]
set core_height [expr {max($core_height, $least_height)}]
set north_y [snap_up [expr {$core_height - $macro_height}] $macro_y_step]
set core_height [snap_up [expr {$north_y + $macro_height}] $row_height]

# Die and rows
initialize_floorplan -die_area [list 0 0 $core_width $core_height] \
                     -core_area [list 0 0 $core_width $core_height] \
                     -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# Outline report
set report [open $reports_dir/floorplan.rpt w]
puts $report [format "%-28s %10.1f" "synthesized cell area um2" $cell_area]
puts $report [format "%-28s %10.1f" "scan swap growth um2"      $scan_growth]
puts $report [format "%-28s %10.1f" "placement allowance um2"   [expr {$logic_area - $cell_area - $scan_growth}]]
puts $report [format "%-28s %10.1f" "estimated tap area um2"    [expr {$tap_count * $tap_area}]]
puts $report [format "%-28s %10.1f" "macro area um2"            $macro_area]
puts $report [format "%-28s %10.3f" "core width um"             $core_width]
puts $report [format "%-28s %10.3f" "core height um"            $core_height]
puts $report [format "%-28s %10.1f" "core area um2"             [expr {$core_width * $core_height}]]
puts $report [format "%-28s %10.1f" "target utilization pct"    [expr {100 * $target_utilization}]]
close $report

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------
# Lanes 0 to 7 (half 0) form the south row and lanes 8 to 15 the north row.
# Banks run west to east, each pair facing across its pin channel. The pins
# fill the lower half of a macro's edge, so the south row is mirrored about
# the x axis to bring its pins next to the band, as the north row's are.
set slots {}
foreach inst $macros {
    if {![regexp $macro_name_pattern [$inst getName] -> bank half_name]} {
        error "macro [$inst getName] does not match the pattern $macro_name_pattern"
    }
    set half [dict get $macro_halves $half_name]
    if {[dict exists $slots $bank,$half]} {
        error "two macros for bank $bank half $half"
    }
    dict set slots $bank,$half $inst
}

# Mirrored pins stay on the M4 tracks when the row stands off the die edge
# by twice the track offset, less the macro height, on the track pitch.
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$m4_grid getGridPatternY 0] track_origin track_count track_step
set track_origin [expr {double($track_origin) / $dbu}]
set track_step [expr {double($track_step) / $dbu}]
set south_y [expr {fmod(2 * $track_origin - $macro_height, $track_step)}]
if {$south_y < 0} { set south_y [expr {$south_y + $track_step}] }

foreach bank {0 1 2 3} {
    foreach half {0 1} {
        if {![dict exists $slots $bank,$half]} {
            error "no macro for bank $bank half $half"
        }
        if {$half == 0} {
            set orient [expr {$bank % 2 == 0 ? "R180" : "MX"}]
            set y $south_y
        } else {
            set orient [expr {$bank % 2 == 0 ? "MY" : "R0"}]
            set y $north_y
        }
        place_macro -macro_name [[dict get $slots $bank,$half] getName] \
                    -location [list [lindex $macro_x $bank] $y] \
                    -orientation $orient -exact
    }
}
foreach inst $macros {
    $inst setPlacementStatus FIRM
}

# Pin channels take only a share of cells, so macro pins keep room to
# escape. The blockage stops short of the row ends, where the end caps are.
set south_top [expr {$south_y + $macro_height + $macro_halo_y_um}]
set north_bottom [expr {$north_y - $macro_halo_y_um}]
set cap_width [expr {double([[$db findMaster $tap_master] getWidth]) / $dbu + $site_width}]
foreach bank {0 2} {
    set x1 [expr {[lindex $macro_x $bank] + $macro_width + $macro_halo_um + $cap_width}]
    set x2 [expr {[lindex $macro_x [expr {$bank + 1}]] - $macro_halo_um - $cap_width}]
    create_blockage -region [list $x1 0 $x2 $south_top] -max_density $channel_density_pct
    create_blockage -region [list $x1 $north_bottom $x2 $core_height] -max_density $channel_density_pct
}


# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------
# Outer edge (west): lanes 0 to 7 south and 8 to 15 north, bit by bit, with
# operation and sequencer pins at mid-height. Layers alternate.
set outer_order {}
foreach lane {0 1 2 3 4 5 6 7 control 8 9 10 11 12 13 14 15} {
    if {$lane eq "control"} {
        foreach port [get_ports -filter "direction == input" {seq_*}] { lappend outer_order [get_name $port] }
        foreach port [get_ports {ex_valid ex_warp* ex_code* ex_dst* ex_exit}] { lappend outer_order [get_name $port] }
        foreach port [get_ports {wb_valid wb_ready wb_warp* wb_dst*}] { lappend outer_order [get_name $port] }
        foreach port [get_ports -filter "direction == output" {seq_*}] { lappend outer_order [get_name $port] }
        continue
    }
    for {set bit 0} {$bit < 32} {incr bit} {
        set index [expr {32 * $lane + $bit}]
        lappend outer_order "ex_opa\[$index\]" "ex_opb\[$index\]" "wb_data\[$index\]"
    }
}

# Inner edge (east): launch data around the clock and control pins, at the
# middle of the band between the macro rows.
set inner_order {}
for {set bit 0} {$bit < 128} {incr bit} { lappend inner_order "lnch_data\[$bit\]" }
foreach port [get_ports {lnch_valid lnch_ready lnch_type lnch_warp* lnch_beat* lnch_mask*}] { lappend inner_order [get_name $port] }
foreach port [get_ports {rel_* rst_n scan_en test_mode scan_in* scan_out*}] { lappend inner_order [get_name $port] }
for {set bit 128} {$bit < 256} {incr bit} { lappend inner_order "lnch_data\[$bit\]" }
set middle [expr {[llength $inner_order] / 2}]
set inner_order [linsert $inner_order $middle core_clk]

set placed [concat $outer_order $inner_order]
foreach port [get_ports *] {
    if {[get_name $port] ni $placed} {
        error "port [get_name $port] has no place on either edge"
    }
}

# Pins go on their layer's tracks, so the placer need not move them.
proc track_y {layer y} {
    global block dbu
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    lassign [$grid getGridPatternY 0] origin count step
    set index [expr {round(($y * $dbu - $origin) / double($step))}]
    expr {($origin + $index * $step) / double($dbu)}
}

# The M6 straps of the power grid run to the die edge, where they shut in
# any M6 pin beside them (the router found no way into 27 such pins). A
# pin that falls near a strap pair goes on M4 instead.
# The pairs are the power grid's own (m6_pair_middles in the settings).
set m6_middles [m6_pair_middles $core_height]
proc near_strap {y} {
    global m6_middles strap_m6_width strap_m6_spacing pin_strap_clearance_um
    foreach middle $m6_middles {
        if {abs($y - $middle) < $strap_m6_width + $strap_m6_spacing / 2 + $pin_strap_clearance_um} { return 1 }
    }
    return 0
}

proc spread_pins {names x y_low y_high} {
    global pin_layers
    set count [llength $names]
    set step [expr {($y_high - $y_low) / $count}]
    set index 0
    foreach name $names {
        set layer [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]
        if {$layer eq "M6" && [near_strap [expr {$y_low + ($index + 0.5) * $step}]]} {
            set layer M4
        }
        set y [track_y $layer [expr {$y_low + ($index + 0.5) * $step}]]
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        incr index
    }
}

spread_pins $outer_order 0 $pin_corner_um [expr {$core_height - $pin_corner_um}]

set band_middle [expr {($south_top + $north_bottom) / 2}]
set band_span [expr {min($inner_pin_span_um, $north_bottom - $south_top - 2.0)}]
spread_pins $inner_order $core_width [expr {$band_middle - $band_span / 2}] [expr {$band_middle + $band_span / 2}]

# --------------------------------------------------------------------------
# Taps
# --------------------------------------------------------------------------
tapcell -distance $tap_distance_um \
        -tapcell_master $tap_master \
        -endcap_master $tap_master \
        -halo_width_x $macro_halo_um \
        -halo_width_y $macro_halo_y_um

# --------------------------------------------------------------------------
# Mouth keep-outs
# --------------------------------------------------------------------------
# Keep-outs in the band at the mouths of the pin channels named in
# mouth_keepout_channels (by the bank west of the channel), from the
# channel's west edge less the first reach to its east edge plus the
# second, and the third deep from each macro row's edge. MOUTH_KEEPOUT
# ("channels west east depth") overrides them for a trial. They follow the
# taps, row by row, and leave out the taps and end caps in them, which the
# legal placement may not find under a blockage.
if {[info exists ::env(MOUTH_KEEPOUT)] && $::env(MOUTH_KEEPOUT) ne ""} {
    set fields $::env(MOUTH_KEEPOUT)
    set mouth_keepout_channels [lrange $fields 0 end-3]
    set mouth_keepout_um [lrange $fields end-2 end]
}

proc keep_out_rows {x1 y1 x2 y2} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set bx1 [expr {round($x1 * $dbu)}]
    set by1 [expr {round($y1 * $dbu)}]
    set bx2 [expr {round($x2 * $dbu)}]
    set by2 [expr {round($y2 * $dbu)}]
    set fixed {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} continue
        set box [$inst getBBox]
        if {[$box xMax] <= $bx1 || [$box xMin] >= $bx2 || [$box yMax] <= $by1 || [$box yMin] >= $by2} continue
        lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set area 0.0
    foreach row [$block getRows] {
        set rb [$row getBBox]
        set ry1 [expr {max([$rb yMin], $by1)}]
        set ry2 [expr {min([$rb yMax], $by2)}]
        set lo [expr {max([$rb xMin], $bx1)}]
        set hi [expr {min([$rb xMax], $bx2)}]
        if {$ry1 >= $ry2 || $lo >= $hi} continue
        set spans {}
        foreach f $fixed {
            lassign $f fx1 fy1 fx2 fy2
            if {$fy2 <= $ry1 || $fy1 >= $ry2} continue
            lappend spans [list $fx1 $fx2]
        }
        set x $lo
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span fx1 fx2
            if {$fx1 > $x} {
                create_blockage -region [list [expr {double($x) / $dbu}] [expr {double($ry1) / $dbu}] \
                                              [expr {double(min($fx1, $hi)) / $dbu}] [expr {double($ry2) / $dbu}]]
                set area [expr {$area + double(min($fx1, $hi) - $x) * ($ry2 - $ry1) / $dbu / $dbu}]
            }
            set x [expr {max($x, $fx2)}]
        }
        if {$x < $hi} {
            create_blockage -region [list [expr {double($x) / $dbu}] [expr {double($ry1) / $dbu}] \
                                          [expr {double($hi) / $dbu}] [expr {double($ry2) / $dbu}]]
            set area [expr {$area + double($hi - $x) * ($ry2 - $ry1) / $dbu / $dbu}]
        }
    }
    return $area
}

lassign $mouth_keepout_um reach_west reach_east depth
set mouth_area 0.0
foreach bank $mouth_keepout_channels {
    if {$bank ni {0 2}} { error "no pin channel east of bank $bank" }
    set x1 [expr {[lindex $macro_x $bank] + $macro_width - $reach_west}]
    set x2 [expr {[lindex $macro_x [expr {$bank + 1}]] + $reach_east}]
    set mouth_area [expr {$mouth_area + [keep_out_rows $x1 $south_top $x2 [expr {$south_top + $depth}]]}]
    set mouth_area [expr {$mouth_area + [keep_out_rows $x1 [expr {$north_bottom - $depth}] $x2 $north_bottom]}]
}
puts [format "mouth keep-outs: channels {%s}, %.1f um2" $mouth_keepout_channels $mouth_area]

save_stage 1_floorplan
