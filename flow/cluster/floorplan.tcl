# ==========================================================================
# floorplan.tcl  Cluster outline, partitions, macros, rows and pins
# ==========================================================================

source flow/cluster/settings.tcl
source flow/cluster/views.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor $threshold_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform_dir/lef/$buffer_master.lef
read_lef $::env(SENSOR_LEF)
read_lef $::env(PARTITION_LEF)

read_verilog $::env(SYNTH_NETLIST)
link_design $design
prepare_timing

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc snap_up {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}

proc snap_down {value step} {
    expr {floor($value / $step + 1e-9) * $step}
}

proc size_um {master} {
    global dbu
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# --------------------------------------------------------------------------
# Blocks and macros
# --------------------------------------------------------------------------
set partitions {}
set buffers    {}
set sensors    {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] \
        $partition_master { lappend partitions $inst } \
        $buffer_master    { lappend buffers $inst } \
        $sensor_master    { lappend sensors $inst }
}
if {[llength $partitions] != 4} { error "expected 4 $partition_master instances, found [llength $partitions]" }
if {[llength $buffers] != 8}    { error "expected 8 $buffer_master instances, found [llength $buffers]" }
if {[llength $sensors] != 1}    { error "expected 1 $sensor_master instance, found [llength $sensors]" }
set sensor [lindex $sensors 0]

# Multiprocessor N from the instance name u_regfileN.
set partition_by_index {}
foreach inst $partitions {
    if {![regexp {(\d+)$} [$inst getName] -> index] || $index > 3} {
        error "partition [$inst getName] has no multiprocessor number"
    }
    dict set partition_by_index $index $inst
}

# Stream type and macro number from u_spine.u_vtx.u_buffer.g_macro[m].
set buffer_slots {}
foreach inst $buffers {
    if {![regexp {u_(vtx|pix)\.u_buffer\.g_macro\\?\[(\d)\\?\]} [$inst getName] -> type number]} {
        error "macro [$inst getName] belongs to no attribute buffer"
    }
    dict set buffer_slots $type,$number $inst
}

lassign [size_um [$db findMaster $partition_master]] partition_width partition_height
lassign [size_um [$db findMaster $buffer_master]] macro_width macro_height
lassign [size_um [$db findMaster $sensor_master]] sensor_width sensor_height

set site "NULL"
foreach lib [$db getLibs] {
    if {[$lib findSite $site_name] ne "NULL"} { set site [$lib findSite $site_name] }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------
# Two partitions stacked on each side of the spine, their outer edges on the
# die's west and east edges, and a channel between each stacked pair. The
# height is rounded up to whole rows, which leaves a sliver of under one row
# above the northern pair.
set spine_width [snap_up $spine_width_um $site_width]
set north_y     [snap_up [expr {$partition_height + $channel_target_um}] $partition_y_step]
set channel     [expr {$north_y - $partition_height}]
if {$channel > $channel_limit_um} {
    error "channel between stacked partitions is $channel um, above $channel_limit_um um"
}
set spine_x     $partition_width
set east_x      [expr {$partition_width + $spine_width}]
set die_width   [expr {2 * $partition_width + $spine_width}]
set die_height  [snap_up [expr {$north_y + $partition_height}] $row_height]
set aspect      [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
if {$aspect > 1.3} {
    error "outline $die_width x $die_height um has an aspect of $aspect"
}

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
                     -core_area [list 0 0 $die_width $die_height] \
                     -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# --------------------------------------------------------------------------
# Partitions
# --------------------------------------------------------------------------
# The west pair in R0 and the east pair mirrored about the spine, so that
# every partition's inner edge faces the spine.
set partition_places [dict create \
    0 [list 0       0        R0] \
    1 [list 0       $north_y R0] \
    2 [list $east_x 0        MY] \
    3 [list $east_x $north_y MY]]
dict for {index place} $partition_places {
    if {![dict exists $partition_by_index $index]} { error "no partition u_regfile$index" }
    lassign $place x y orient
    place_macro -macro_name [[dict get $partition_by_index $index] getName] \
                -location [list $x $y] -orientation $orient -exact
}

# --------------------------------------------------------------------------
# Sensor and attribute buffers
# --------------------------------------------------------------------------
set spine_middle  [expr {$spine_x + $spine_width / 2}]
set sensor_x [snap_down [expr {$spine_middle - $sensor_width / 2}] $sensor_x_step]
set sensor_y [snap_down [expr {$die_height / 2 - $sensor_height / 2}] $row_height]
place_macro -macro_name [$sensor getName] -location [list $sensor_x $sensor_y] \
            -orientation R0 -exact

# Each facing pair puts its pins into the channel between its two macros:
# the western macro mirrored, the eastern one as drawn. The vertex buffer
# stacks its pairs south of the sensor's halo, the pixel buffer north of it.
set pair_west_x [snap_down [expr {$spine_middle - $pin_channel_um / 2 - $macro_width}] $macro_x_step]
set pair_east_x [expr {[snap_up [expr {$spine_middle + $pin_channel_um / 2}] $macro_x_step] + $east_macro_shift_um}]
set halo_south [expr {$sensor_y - $sensor_halo_um}]
set halo_north [expr {$sensor_y + $sensor_height + $sensor_halo_um}]

set pair_rows {}
set y [snap_down [expr {$halo_south - $halo_macro_gap_um - $macro_height}] $macro_y_step]
dict set pair_rows vtx,0 $y
dict set pair_rows vtx,1 [snap_down [expr {$y - $buffer_gap_um - $macro_height}] $macro_y_step]
set y [snap_up [expr {$halo_north + $halo_macro_gap_um}] $macro_y_step]
dict set pair_rows pix,0 $y
dict set pair_rows pix,1 [snap_up [expr {$y + $macro_height + $buffer_gap_um}] $macro_y_step]

foreach type {vtx pix} {
    foreach number {0 1 2 3} {
        if {![dict exists $buffer_slots $type,$number]} { error "no macro $number in the $type buffer" }
        set pair [expr {$number / 2}]
        set y [dict get $pair_rows $type,$pair]
        if {$number % 2 == 0} {
            set place [list $pair_west_x $y MY]
        } else {
            set place [list $pair_east_x $y R0]
        }
        place_macro -macro_name [[dict get $buffer_slots $type,$number] getName] \
                    -location [lrange $place 0 1] -orientation [lindex $place 2] -exact
    }
}

foreach inst [concat $partitions $buffers $sensors] {
    $inst setPlacementStatus FIRM
}

# --------------------------------------------------------------------------
# Keep-outs
# --------------------------------------------------------------------------
# The sensor's halo holds no cells and no wires on M1 to M4. The routing
# blockage is a ring, so the straps can still reach the sensor's own pins.
set halo_west [expr {$sensor_x - $sensor_halo_um}]
set halo_east [expr {$sensor_x + $sensor_width + $sensor_halo_um}]
create_blockage -region [list $halo_west $halo_south $halo_east $halo_north]

set sensor_box [list $sensor_x $sensor_y [expr {$sensor_x + $sensor_width}] [expr {$sensor_y + $sensor_height}]]
set ring [list \
    [list $halo_west $halo_south $halo_east [lindex $sensor_box 1]] \
    [list $halo_west [lindex $sensor_box 3] $halo_east $halo_north] \
    [list $halo_west [lindex $sensor_box 1] [lindex $sensor_box 0] [lindex $sensor_box 3]] \
    [list [lindex $sensor_box 2] [lindex $sensor_box 1] $halo_east [lindex $sensor_box 3]]]
foreach layer {M1 M2 M3 M4} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    foreach box $ring {
        lassign [lmap value $box { expr {round($value * $dbu)} }] x1 y1 x2 y2
        odb::dbObstruction_create $block $tech_layer $x1 $y1 $x2 $y2
    }
}

# The channels between stacked partitions carry top power only.
create_blockage -region [list 0 $partition_height $spine_x $north_y]
create_blockage -region [list $east_x $partition_height $die_width $north_y]

# --------------------------------------------------------------------------
# Rows
# --------------------------------------------------------------------------
# Rows span the spine only, broken at the sensor's halo and at each macro's
# halo. Pieces too narrow for taps are left out, so the strips beside the
# macros stay free for the wires to the partition pins.
set blocked [list [list $halo_west $halo_south $halo_east $halo_north]]
foreach inst $buffers {
    set box [$inst getBBox]
    lappend blocked [list \
        [expr {double([$box xMin]) / $dbu - $macro_halo_um}] [expr {double([$box yMin]) / $dbu - $macro_halo_um}] \
        [expr {double([$box xMax]) / $dbu + $macro_halo_um}] [expr {double([$box yMax]) / $dbu + $macro_halo_um}]]
}

set rows {}
foreach row [$block getRows] {
    lappend rows [list [lindex [$row getOrigin] 1] [$row getOrient]]
    odb::dbRow_destroy $row
}

set spine_east [expr {$spine_x + $spine_width}]
set row_count 0
foreach row $rows {
    lassign $row origin_y orient
    set y1 [expr {double($origin_y) / $dbu}]
    set y2 [expr {$y1 + $row_height}]
    set pieces [list [list $spine_x $spine_east]]
    foreach box $blocked {
        lassign $box bx1 by1 bx2 by2
        if {$by2 <= $y1 || $by1 >= $y2} continue
        set cut {}
        foreach piece $pieces {
            lassign $piece px1 px2
            if {$bx2 <= $px1 || $bx1 >= $px2} { lappend cut $piece; continue }
            if {$bx1 > $px1} { lappend cut [list $px1 $bx1] }
            if {$bx2 < $px2} { lappend cut [list $bx2 $px2] }
        }
        set pieces $cut
    }
    foreach piece $pieces {
        lassign $piece px1 px2
        set px1 [snap_up $px1 $site_width]
        set px2 [snap_down $px2 $site_width]
        if {$px2 - $px1 < $least_row_um} continue
        set sites [expr {round(($px2 - $px1) / $site_width)}]
        odb::dbRow_create $block ROW_$row_count $site [expr {round($px1 * $dbu)}] $origin_y \
            $orient HORIZONTAL $sites [$site getWidth]
        incr row_count
    }
}

# --------------------------------------------------------------------------
# West and east edge ports
# --------------------------------------------------------------------------
# Each smN_ port sits on the outer-edge pin of partition N that it names,
# on the same layer and over the same shape, so the two join by abutment.
set placed {}
dict for {index inst} $partition_by_index {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        set name  [$mterm getName]
        if {![regexp {^(seq|ex|wb)_} $name]} continue
        set port "sm${index}_$name"
        set box [$iterm getBBox]
        set layer [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
        set width  [expr {double([$box dx]) / $dbu}]
        set height [expr {double([$box dy]) / $dbu}]
        set center [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                         [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        place_pin -pin_name $port -layer $layer -location $center -pin_size [list $width $height]
        lappend placed $port
    }
}

# --------------------------------------------------------------------------
# South edge ports
# --------------------------------------------------------------------------
# West to east: the western partitions' chains, the vertex stream, the AXI
# port, clocks, resets and test pins, the pixel stream, and the eastern
# partitions' chains.
proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] { lappend names [get_name $port] }
    lsort -dictionary $names
}

set south_order {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend south_order "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend south_order {*}[port_names {vtx_valid vtx_ready vtx_last}] {*}[port_names vtx_data*]
lappend south_order {*}[port_names s_axi_*]
lappend south_order axi_rst_n axi_clk core_rst_n core_clk sns_ref_clk sns_rst_n scan_en test_mode
for {set chain 32} {$chain < 36} {incr chain} {
    lappend south_order "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend south_order {*}[port_names {pix_valid pix_ready pix_last}] {*}[port_names pix_data*]
for {set chain 16} {$chain < 32} {incr chain} {
    lappend south_order "scan_in\[$chain\]" "scan_out\[$chain\]"
}

# Free slots on each layer: every other track, clear of that layer's straps.
set strap_layout [dict create \
    M5 [list $strap_m5_offset $strap_m5_pitch $strap_m5_width $strap_m5_spacing] \
    M7 [list $strap_m7_offset $strap_m7_pitch $strap_m7_width $strap_m7_spacing]]
set south_low  [expr {$spine_x + $south_pin_margin_um}]
set south_high [expr {$spine_east - $south_pin_margin_um}]
set slots {}
foreach layer $south_pin_layers {
    lassign [dict get $strap_layout $layer] offset pitch width spacing
    set span [expr {2 * $width + $spacing}]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    lassign [$grid getGridPatternX 0] origin count step
    set first [expr {int(ceil(($south_low * $dbu - $origin) / double($step)))}]
    for {set track $first} {($origin + $track * $step) <= $south_high * $dbu} {incr track 2} {
        set x [expr {($origin + $track * $step) / double($dbu)}]
        set position [expr {fmod($x - $offset, $pitch)}]
        if {$position < 0} { set position [expr {$position + $pitch}] }
        if {$position < $span + $south_pin_clearance || $position > $pitch - $south_pin_clearance} continue
        lappend slots [list $x $layer]
    }
}
set slots [lsort -real -index 0 $slots]
if {[llength $slots] < [llength $south_order]} {
    error "[llength $south_order] south ports for [llength $slots] free slots"
}

# The ports take slots evenly from west to east.
set last [expr {[llength $slots] - 1}]
set count [llength $south_order]
set index 0
foreach name $south_order {
    lassign [lindex $slots [expr {round($index * $last / double(max(1, $count - 1)))}]] x layer
    place_pin -pin_name $name -layer $layer -location [list $x 0] -force_to_die_boundary
    lappend placed $name
    incr index
}

foreach port [get_ports *] {
    if {[get_name $port] ni $placed} {
        error "port [get_name $port] has no place on any edge"
    }
}

# --------------------------------------------------------------------------
# Taps
# --------------------------------------------------------------------------
tapcell -distance $tap_distance_um \
        -tapcell_master $tap_master \
        -endcap_master $tap_master

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    lassign [size_um $master] width height
    set cell_area [expr {$cell_area + $width * $height}]
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}

set report [open $reports_dir/floorplan.rpt w]
puts $report [format "%-30s %10.3f" "partition width um"       $partition_width]
puts $report [format "%-30s %10.3f" "partition height um"      $partition_height]
puts $report [format "%-30s %10.3f" "spine width um"           $spine_width]
puts $report [format "%-30s %10.3f" "channel um"               $channel]
puts $report [format "%-30s %10.3f" "die width um"             $die_width]
puts $report [format "%-30s %10.3f" "die height um"            $die_height]
puts $report [format "%-30s %10.3f" "aspect"                   $aspect]
puts $report [format "%-30s %10.3f" "sensor x um"              $sensor_x]
puts $report [format "%-30s %10.3f" "sensor y um"              $sensor_y]
puts $report [format "%-30s %10.1f" "row area um2"             $row_area]
puts $report [format "%-30s %10.1f" "cell and tap area um2"    $cell_area]
puts $report [format "%-30s %10.1f" "row utilization pct"      [expr {100 * $cell_area / $row_area}]]
puts $report [format "%-30s %10d"   "south edge ports"         [llength $south_order]]
close $report

save_stage 1_floorplan
