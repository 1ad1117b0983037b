#!/usr/bin/env tclsh
# ==========================================================================
# check_floorplan_cluster.tcl  Placed top level against its floorplan targets
# ==========================================================================
# Usage: tclsh scripts/check_floorplan_cluster.tcl PLACED.def PARTITION.lef
# Exit 0 when every check passes, 1 when one fails, 2 on an input that is
# missing or cannot be read.

# Tolerances of this check
set position_tolerance_um  0.5
set keepout_slack_um       0.005
set aspect_limit           1.3
set halo_layers            {M1 M2 M3 M4}

# The floorplan snaps the sensor down to a placement row (0.27 um), so its
# centre may sit up to one row below the die's.
set centre_tolerance_um    0.3

# The die height is rounded up to whole rows above the northern pair.
set north_sliver_um        0.27

proc stop {text} {
    puts stderr "ERROR: $text"
    exit 2
}

proc read_text {path} {
    if {![file readable $path]} { stop "cannot read $path" }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

if {[llength $argv] != 2} { stop "usage: tclsh scripts/check_floorplan_cluster.tcl PLACED.def PARTITION.lef" }
lassign $argv def_path partition_lef

# --------------------------------------------------------------------------
# Flow settings
# --------------------------------------------------------------------------
if {![info exists env(PLATFORM_DIR)]} { set env(PLATFORM_DIR) /opt/orfs/flow/platforms/asap7 }
foreach name {DESIGN_NAME RESULTS_DIR REPORTS_DIR} {
    if {![info exists env($name)]} { set env($name) "" }
}
set project_dir [file join [file dirname [info script]] ..]
set settings_path [file join $project_dir flow cluster settings.tcl]
if {![file readable $settings_path]} { stop "cannot read $settings_path" }
source $settings_path

# --------------------------------------------------------------------------
# Cell sizes and partition pins
# --------------------------------------------------------------------------
set lef_files [list $platform_dir/lef/$buffer_master.lef [file join $project_dir views $sensor_master.lef] $partition_lef]
foreach flavor $threshold_flavors {
    lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
array set partition_pins {}
foreach path $lef_files {
    set name ""
    set pin ""
    set class core
    foreach line [split [read_text $path] "\n"] {
        if {[regexp {^MACRO (\S+)} $line -> name]} {
            set class core
        } elseif {[regexp {^\s+CLASS BLOCK} $line]} {
            set class block
        } elseif {$name ne "" && [regexp {^\s+SIZE ([0-9.]+) BY ([0-9.]+) ;} $line -> width height]} {
            set cell_size($name) [list $width $height $class]
        } elseif {$name eq $partition_master && [regexp {^\s+PIN (\S+)} $line -> pin]} {
            set partition_pins($pin) {}
        } elseif {$name eq $partition_master && [regexp {^\s+OBS\M} $line]} {
            set pin ""
        } elseif {$pin ne "" && [regexp {^\s+RECT\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> x1 y1 x2 y2]} {
            lappend partition_pins($pin) [list $x1 $y1 $x2 $y2]
        } elseif {[regexp {^END (\S+)} $line -> ended] && $ended eq $name} {
            if {![info exists cell_size($name)]} { stop "$path: no SIZE for $name" }
            set cell_size($name) [lreplace $cell_size($name) 2 2 $class]
            set name ""
            set pin ""
        }
    }
}
if {![info exists cell_size($partition_master)]} { stop "$partition_lef: no $partition_master" }

# The outer-edge pins of the partition, as one strip in its own frame, and
# the count of its own scan chains.
set outer_strip {}
set partition_chains 0
foreach {pin rects} [array get partition_pins] {
    if {[llength $rects] == 0} { stop "$partition_lef: pin $pin has no shape" }
    if {[regexp {^scan_in\[\d+\]$} $pin]} { incr partition_chains }
    if {![regexp {^(seq|ex|wb)_} $pin]} continue
    foreach rect $rects {
        if {$outer_strip eq ""} { set outer_strip $rect; continue }
        lassign $rect x1 y1 x2 y2
        lassign $outer_strip sx1 sy1 sx2 sy2
        set outer_strip [list [expr {min($sx1, $x1)}] [expr {min($sy1, $y1)}] [expr {max($sx2, $x2)}] [expr {max($sy2, $y2)}]]
    }
}
if {$outer_strip eq ""} { stop "$partition_lef: no outer-edge pins" }

# A box in a macro's frame, placed at (x y) in the given orientation.
proc place_box {box width height x y orient} {
    lassign $box x1 y1 x2 y2
    set corners {}
    foreach {px py} [list $x1 $y1 $x2 $y2] {
        switch $orient {
            N  { lappend corners $px                     $py }
            S  { lappend corners [expr {$width - $px}]   [expr {$height - $py}] }
            FN { lappend corners [expr {$width - $px}]   $py }
            FS { lappend corners $px                     [expr {$height - $py}] }
            W  { lappend corners [expr {$height - $py}]  $px }
            E  { lappend corners $py                     [expr {$width - $px}] }
            FW { lappend corners [expr {$height - $py}]  [expr {$width - $px}] }
            FE { lappend corners $py                     $px }
            default { stop "unknown orientation $orient" }
        }
    }
    lassign $corners ax1 ay1 ax2 ay2
    list [expr {$x + min($ax1, $ax2)}] [expr {$y + min($ay1, $ay2)}] \
         [expr {$x + max($ax1, $ax2)}] [expr {$y + max($ay1, $ay2)}]
}

proc overlaps {a b slack} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 < $bx2 - $slack && $ax2 > $bx1 + $slack && $ay1 < $by2 - $slack && $ay2 > $by1 + $slack}
}

# --------------------------------------------------------------------------
# Placed design
# --------------------------------------------------------------------------
set def [read_text $def_path]

if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $def -> dbu]} { stop "$def_path: no UNITS" }
if {![regexp {DIEAREA((?: \( -?\d+ -?\d+ \))+) ;} $def -> die_points]} { stop "$def_path: no DIEAREA" }
set die_points [lmap value [regexp -all -inline {\-?\d+} $die_points] { expr {$value / double($dbu)} }]
set die_xs {}
set die_ys {}
foreach {x y} $die_points {
    lappend die_xs $x
    lappend die_ys $y
}
set die_x1 [tcl::mathfunc::min {*}$die_xs]
set die_x2 [tcl::mathfunc::max {*}$die_xs]
set die_y1 [tcl::mathfunc::min {*}$die_ys]
set die_y2 [tcl::mathfunc::max {*}$die_ys]
set die_is_rectangle [expr {[llength $die_points] == 4 ||
                            ([llength $die_points] == 8 && [llength [lsort -unique $die_xs]] == 2 &&
                             [llength [lsort -unique $die_ys]] == 2)}]

proc section {name} {
    global def def_path
    set start [string first "\n$name " $def]
    set stop [string first "\nEND $name\n" $def]
    if {$start < 0 || $stop < $start} { stop "$def_path: no $name section" }
    set body [string range $def [string first "\n" $def [expr {$start + 1}]] $stop]
    set entries {}
    set entry ""
    foreach line [split $body "\n"] {
        append entry " " [string trim $line]
        if {[string index $entry end] eq ";"} {
            lappend entries [string trim [string range $entry 0 end-1]]
            set entry ""
        }
    }
    if {[string trim $entry] ne ""} { stop "$def_path: $name ends inside an entry" }
    return $entries
}

proc microns {values} {
    global dbu
    lmap value $values { expr {$value / double($dbu)} }
}

# Components
set components {}
foreach entry [section COMPONENTS] {
    if {![regexp {^- (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)$} \
              $entry -> name master status x y orient]} {
        stop "unparsed or unplaced component: $entry"
    }
    if {![info exists cell_size($master)]} { stop "no LEF size for $master ($name)" }
    lassign $cell_size($master) width height class
    lassign [microns [list $x $y]] x y
    set box [place_box [list 0 0 $width $height] $width $height $x $y $orient]
    set master_of($name) $master
    lappend components [list $name $master $orient $box $class]
}

proc instances_of {master} {
    global components
    lsearch -all -inline -index 1 -exact $components $master
}

# Pins, each with the box around its shapes
set pins {}
array set supply_layers {}
foreach entry [section PINS] {
    if {![regexp {^- (\S+) \+ NET (\S+)} $entry -> name net]} { stop "unparsed pin: $entry" }
    set supply [regexp {\+ USE (POWER|GROUND)} $entry]
    set layers {}
    set box {}
    set ports [split [string map {"+ PORT" \x01} $entry] \x01]
    if {[llength $ports] > 1} { set ports [lrange $ports 1 end] }
    foreach port $ports {
        set shapes [regexp -all -inline {\+ LAYER (\S+) (?:\+ \S+ \S+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $port]
        if {[llength $shapes] == 0} { stop "unparsed pin port: $entry" }
        if {![regexp {\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $port -> px py orient]} {
            if {$supply} continue
            stop "pin $name is not placed"
        }
        foreach {all layer x1 y1 x2 y2} $shapes {
            lappend layers $layer
            set shape [place_box [microns [list $x1 $y1 $x2 $y2]] 0 0 {*}[microns [list $px $py]] $orient]
            if {$box eq ""} { set box $shape; continue }
            lassign $shape sx1 sy1 sx2 sy2
            lassign $box bx1 by1 bx2 by2
            set box [list [expr {min($bx1, $sx1)}] [expr {min($by1, $sy1)}] [expr {max($bx2, $sx2)}] [expr {max($by2, $sy2)}]]
        }
    }
    if {[llength $layers] == 0 && !$supply} { stop "pin $name has no shape" }
    if {$supply} {
        set supply_layers($name) [lsort -unique $layers]
    } else {
        lappend pins [list $name [lsort -unique $layers] $box]
    }
}

# Blockages
array set routing_blockages {}
set placement_blockages {}
foreach entry [section BLOCKAGES] {
    set rects [regexp -all -inline {RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry]
    if {[llength $rects] == 0 || [string first POLYGON $entry] >= 0} { stop "unparsed blockage: $entry" }
    if {[regexp {^- LAYER (\S+)} $entry -> layer]} {
        foreach {all x1 y1 x2 y2} $rects { lappend routing_blockages($layer) [microns [list $x1 $y1 $x2 $y2]] }
    } elseif {[regexp {^- PLACEMENT} $entry]} {
        foreach {all x1 y1 x2 y2} $rects { lappend placement_blockages [microns [list $x1 $y1 $x2 $y2]] }
    } else {
        stop "unparsed blockage: $entry"
    }
}

# Nets: connections and routing layers
array set loads {}
array set net_of {}
array set port_net {}
array set signal_wire_layers {}
foreach entry [section NETS] {
    if {![regexp {^- (\S+)((?: \( [^()]+ \))*)(.*)$} $entry -> net connections routing]} { stop "unparsed net: $entry" }
    foreach {all inst pin} [regexp -all -inline {\( (\S+) (\S+)(?: \+ SYNTHESIZED)? \)} $connections] {
        if {$inst eq "PIN"} {
            set port_net($pin) $net
        } else {
            set net_of($inst,$pin) $net
            lappend loads($net) [list $inst $pin]
        }
    }
    foreach {all layer} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER) (M\d+|Pad)\M} $routing] {
        set signal_wire_layers($layer) $net
    }
}
set special_faults {}
foreach entry [section SPECIALNETS] {
    if {![regexp {^- (\S+)} $entry -> net]} { stop "unparsed special net: $entry" }
    if {![regexp {\+ USE (POWER|GROUND)} $entry]} {
        foreach {all layer} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER|SHIELD \S+) (M\d+|Pad)\M} $entry] {
            lappend special_faults "$net on $layer"
        }
    }
}

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------
set failures 0
proc report {name ok detail} {
    global failures
    puts [format "%-4s  %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr failures }
}

proc layer_level {layer} {
    if {[regexp {^M(\d+)$} $layer -> level]} { return $level }
    return 99
}

# Settings of the flow
set top_signal [lindex [split $signal_layers -] end]
set top_level [layer_level $top_signal]
set high_pin_layers {}
foreach layer $south_pin_layers {
    if {[layer_level $layer] > $top_level} { lappend high_pin_layers $layer }
}
report settings [expr {$scan_chains == 4 && $top_signal eq "M7" && $channel_limit_um <= 10.0 &&
                       $sensor_halo_um == 5.0 && [llength $high_pin_layers] == 0}] \
    "chains $scan_chains, signal layers $signal_layers, south pin layers $south_pin_layers, channel limit $channel_limit_um um, sensor halo $sensor_halo_um um"

# Outline
set die_width  [expr {$die_x2 - $die_x1}]
set die_height [expr {$die_y2 - $die_y1}]
set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
report outline [expr {$die_is_rectangle && $aspect <= $aspect_limit}] \
    [format "%s %.3f x %.3f um, aspect %.3f (limit %.1f)" [expr {$die_is_rectangle ? "rectangle" : "polygon"}] \
         $die_width $die_height $aspect $aspect_limit]

# Partitions: names, corners, orientation and outer edges
set partition_plan {0 {west south N} 1 {west north N} 2 {east south FN} 3 {east north FN}}
set partition_faults {}
array set partition_box {}
array set partition_orient {}
foreach inst [instances_of $partition_master] {
    lassign $inst name master orient box
    if {![regexp {^u_regfile([0-3])$} $name -> index] || [info exists partition_box($index)]} {
        lappend partition_faults "unexpected partition $name"
        continue
    }
    set partition_box($index) $box
    set partition_orient($index) $orient
}
lassign $cell_size($partition_master) partition_width partition_height
dict for {index plan} $partition_plan {
    lassign $plan side row orient
    if {![info exists partition_box($index)]} {
        lappend partition_faults "no u_regfile$index"
        continue
    }
    lassign $partition_box($index) x1 y1 x2 y2
    if {$partition_orient($index) ne $orient} {
        lappend partition_faults "u_regfile$index in $partition_orient($index), not $orient"
    }
    lassign [place_box $outer_strip $partition_width $partition_height 0 0 $partition_orient($index)] sx1 sy1 sx2 sy2
    set strip_x1 [expr {$x1 + $sx1}]
    set strip_x2 [expr {$x1 + $sx2}]
    if {$side eq "west" && (abs($x1 - $die_x1) > $position_tolerance_um || abs($strip_x1 - $die_x1) > $position_tolerance_um)} {
        lappend partition_faults "u_regfile$index outer edge not on the west edge"
    }
    if {$side eq "east" && (abs($x2 - $die_x2) > $position_tolerance_um || abs($strip_x2 - $die_x2) > $position_tolerance_um)} {
        lappend partition_faults "u_regfile$index outer edge not on the east edge"
    }
    if {$row eq "south" && abs($y1 - $die_y1) > $position_tolerance_um} {
        lappend partition_faults "u_regfile$index not on the south edge"
    }
    if {$row eq "north" && ($die_y2 - $y2 < -$keepout_slack_um || $die_y2 - $y2 > $north_sliver_um)} {
        lappend partition_faults [format "u_regfile%d top %.3f um from the north edge" $index [expr {$die_y2 - $y2}]]
    }
}
report partitions [expr {[llength $partition_faults] == 0}] \
    [expr {[llength $partition_faults] ? [join $partition_faults {; }] :
           "u_regfile0 SW and u_regfile1 NW in N, u_regfile2 SE and u_regfile3 NE in FN, outer edges on the die edges"}]

# Channels between stacked partitions
set channel_faults {}
set channel_widths {}
set channel_boxes {}
foreach {south north} {0 1 2 3} {
    if {![info exists partition_box($south)] || ![info exists partition_box($north)]} {
        lappend channel_faults "no pair u_regfile$south and u_regfile$north"
        continue
    }
    lassign $partition_box($south) sx1 sy1 sx2 sy2
    lassign $partition_box($north) nx1 ny1 nx2 ny2
    set channel [expr {$ny1 - $sy2}]
    lappend channel_widths [format %.3f $channel]
    if {$channel < 0 || $channel > $channel_limit_um} {
        lappend channel_faults [format "channel %d-%d is %.3f um" $south $north $channel]
    }
    lappend channel_boxes [list [expr {max($sx1, $nx1)}] $sy2 [expr {min($sx2, $nx2)}] $ny1]
}
set channel_cells 0
set first_channel_cell ""
foreach inst $components {
    lassign $inst name master orient box class
    if {$master eq $partition_master} continue
    foreach channel_box $channel_boxes {
        if {[overlaps $box $channel_box $keepout_slack_um]} {
            incr channel_cells
            if {$first_channel_cell eq ""} { set first_channel_cell $name }
        }
    }
}
if {$channel_cells} { lappend channel_faults "$channel_cells cells in the channels, first $first_channel_cell" }
report channels [expr {[llength $channel_faults] == 0}] \
    [expr {[llength $channel_faults] ? [join $channel_faults {; }] :
           "[join $channel_widths { and }] um (limit $channel_limit_um), no cells"}]

# Sensor position
set sensors [instances_of $sensor_master]
set sensor_box {}
if {[llength $sensors] != 1 || [lindex $sensors 0 0] ne "u_sensor"} {
    report sensor 0 "[llength $sensors] $sensor_master instances ([join [lmap inst $sensors { lindex $inst 0 }] {, }]), expected u_sensor"
} else {
    set sensor_box [lindex $sensors 0 3]
    lassign $sensor_box x1 y1 x2 y2
    set offset_x [expr {($x1 + $x2) / 2 - ($die_x1 + $die_x2) / 2}]
    set offset_y [expr {($y1 + $y2) / 2 - ($die_y1 + $die_y2) / 2}]
    report sensor [expr {abs($offset_x) <= $centre_tolerance_um && abs($offset_y) <= $centre_tolerance_um}] \
        [format "centre %+.3f %+.3f um from the die centre (tolerance %.1f)" $offset_x $offset_y $centre_tolerance_um]
}

# Sensor halo: no cells, and routing blockages over the ring on M1 to M4
set halo_faults {}
if {$sensor_box eq ""} {
    lappend halo_faults "no sensor"
} else {
    lassign $sensor_box x1 y1 x2 y2
    set halo [list [expr {$x1 - $sensor_halo_um}] [expr {$y1 - $sensor_halo_um}] \
                   [expr {$x2 + $sensor_halo_um}] [expr {$y2 + $sensor_halo_um}]]
    set intruders {}
    foreach inst $components {
        lassign $inst name master orient box
        if {$name ne "u_sensor" && [overlaps $box $halo $keepout_slack_um]} { lappend intruders $name }
    }
    if {[llength $intruders]} {
        lappend halo_faults "[llength $intruders] [expr {[llength $intruders] == 1 ? "cell" : "cells"}] in the halo, first [lindex $intruders 0]"
    }

    # Each piece of the halo cut by the edges of the blockages must lie in
    # the sensor or in a blockage of every layer.
    lassign $halo hx1 hy1 hx2 hy2
    foreach layer $halo_layers {
        set rects [expr {[info exists routing_blockages($layer)] ? $routing_blockages($layer) : {}}]
        set xs [list $hx1 $hx2 $x1 $x2]
        set ys [list $hy1 $hy2 $y1 $y2]
        foreach rect $rects {
            lassign $rect rx1 ry1 rx2 ry2
            foreach x [list $rx1 $rx2] { if {$x > $hx1 && $x < $hx2} { lappend xs $x } }
            foreach y [list $ry1 $ry2] { if {$y > $hy1 && $y < $hy2} { lappend ys $y } }
        }
        set xs [lsort -real -unique $xs]
        set ys [lsort -real -unique $ys]
        set open_area 0.0
        foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
            foreach bottom [lrange $ys 0 end-1] top [lrange $ys 1 end] {
                set cx [expr {($left + $right) / 2}]
                set cy [expr {($bottom + $top) / 2}]
                if {$cx > $x1 && $cx < $x2 && $cy > $y1 && $cy < $y2} continue
                set covered 0
                foreach rect $rects {
                    lassign $rect rx1 ry1 rx2 ry2
                    if {$cx > $rx1 && $cx < $rx2 && $cy > $ry1 && $cy < $ry2} { set covered 1; break }
                }
                if {!$covered} { set open_area [expr {$open_area + ($right - $left) * ($top - $bottom)}] }
            }
        }
        if {$open_area > 0} { lappend halo_faults [format "%.2f um2 of the halo open on %s" $open_area $layer] }
    }
}
report sensor_halo [expr {[llength $halo_faults] == 0}] \
    [expr {[llength $halo_faults] ? [join $halo_faults {; }] :
           "no cell within $sensor_halo_um um, ring blocked on [join $halo_layers { }]"}]

# Attribute-buffer macros: vertex south of the sensor, pixel north, none turned
set buffers [instances_of $buffer_master]
set buffer_faults {}
set spine_x1 [expr {[info exists partition_box(0)] ? [lindex $partition_box(0) 2] : $die_x1}]
set spine_x2 [expr {[info exists partition_box(2)] ? [lindex $partition_box(2) 0] : $die_x2}]
set south_count 0
set north_count 0
if {[llength $buffers] != 8} { lappend buffer_faults "[llength $buffers] macros, expected 8" }
foreach inst $buffers {
    lassign $inst name master orient box
    lassign $box x1 y1 x2 y2
    if {$orient ni {N FN S FS}} { lappend buffer_faults "$name turned ($orient)" }
    if {$x1 < $spine_x1 - $keepout_slack_um || $x2 > $spine_x2 + $keepout_slack_um} {
        lappend buffer_faults "$name outside the spine"
    }
    if {$sensor_box eq ""} continue
    if {[regexp {u_vtx\.} $name]} {
        if {$y2 <= [lindex $sensor_box 1] + $keepout_slack_um} { incr south_count } else { lappend buffer_faults "$name not south of the sensor" }
    } elseif {[regexp {u_pix\.} $name]} {
        if {$y1 >= [lindex $sensor_box 3] - $keepout_slack_um} { incr north_count } else { lappend buffer_faults "$name not north of the sensor" }
    } else {
        lappend buffer_faults "$name belongs to no stream"
    }
}
if {$south_count != 4 || $north_count != 4} {
    lappend buffer_faults "$south_count vertex macros south and $north_count pixel macros north of the sensor"
}
report buffer_macros [expr {[llength $buffer_faults] == 0}] \
    [expr {[llength $buffer_faults] ? "[llength $buffer_faults] faults, first: [join [lrange $buffer_faults 0 2] {; }]" :
           "4 vertex macros south and 4 pixel macros north of the sensor, none turned"}]

# Pins: edges and partition spans
set pin_faults {}
set edge_counts [dict create west 0 east 0 south 0]
foreach pin $pins {
    lassign $pin name layers box
    lassign $box x1 y1 x2 y2
    if {[regexp {^sm(\d+)_(.+)$} $name -> index partition_pin]} {
        if {![info exists partition_box($index)]} {
            lappend pin_faults "$name has no partition"
            continue
        }
        if {![info exists partition_pins($partition_pin)]} { lappend pin_faults "$name names no partition pin" }
        set side [lindex [dict get $partition_plan $index] 0]
        if {$side eq "west" && abs($x1 - $die_x1) > $position_tolerance_um} { lappend pin_faults "$name not on the west edge" }
        if {$side eq "east" && abs($x2 - $die_x2) > $position_tolerance_um} { lappend pin_faults "$name not on the east edge" }
        lassign $partition_box($index) px1 py1
        lassign [place_box $outer_strip $partition_width $partition_height $px1 $py1 $partition_orient($index)] sx1 sy1 sx2 sy2
        if {$y1 < $sy1 - $keepout_slack_um || $y2 > $sy2 + $keepout_slack_um} {
            lappend pin_faults [format "%s at %.3f um outside the u_regfile%d pin span %.3f to %.3f" $name $y1 $index $sy1 $sy2]
        }
        dict incr edge_counts $side
    } elseif {[regexp {^(vtx_|pix_|s_axi_|scan_in\[|scan_out\[|scan_en$|test_mode$|\w+_clk$|\w+_rst_n$)} $name]} {
        if {abs($y1 - $die_y1) > $position_tolerance_um} { lappend pin_faults "$name not on the south edge" }
        if {$x1 < $spine_x1 - $keepout_slack_um || $x2 > $spine_x2 + $keepout_slack_um} {
            lappend pin_faults "$name outside the spine"
        }
        dict incr edge_counts south
    } else {
        lappend pin_faults "$name belongs to no edge"
    }
}
report pins [expr {[llength $pin_faults] == 0}] \
    [expr {[llength $pin_faults] ? "[llength $pin_faults] faults, first: [join [lrange $pin_faults 0 2] {; }]" :
           "[dict get $edge_counts west] west and [dict get $edge_counts east] east in their partition spans, [dict get $edge_counts south] south in the spine"}]

# Routing layers: signals up to the top signal layer, supplies above it
set layer_faults $special_faults
foreach pin $pins {
    lassign $pin name layers
    foreach layer $layers {
        if {[layer_level $layer] > $top_level} { lappend layer_faults "pin $name on $layer" }
    }
}
foreach {layer net} [array get signal_wire_layers] {
    if {[layer_level $layer] > $top_level} { lappend layer_faults "net $net on $layer" }
}
set supply_summary [lsort -unique [concat {*}[lmap {name layers} [array get supply_layers] { set layers }]]]
report routing_layers [expr {[llength $layer_faults] == 0}] \
    [expr {[llength $layer_faults] ? "[llength $layer_faults] faults, first: [join [lrange $layer_faults 0 2] {; }]" :
           "signal pins on [join [lsort -unique [concat {*}[lmap pin $pins { lindex $pin 1 }]]] { }], nothing above $top_signal but supplies ([join $supply_summary { }])"}]

# Scan chains: the partition chains pass through, the top chains are traced
# from each scan_in through buffers, flops and lockup latches to scan_out.
proc is_buffer {master} {
    regexp {^(BUF|HB|INV)} $master
}

array set scan_out_of {}
foreach {port net} [array get port_net scan_out*] { set scan_out_of($net) $port }

proc scan_successors {net} {
    global loads master_of net_of scan_out_of partition_master
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {$current in $seen} continue
        lappend seen $current
        foreach sink [expr {[info exists loads($current)] ? $loads($current) : {}}] {
            lassign $sink inst pin
            set master $master_of($inst)
            if {[string match SDF* $master] && $pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^D[HL]L} $master] && $pin eq "D"} {
                lappend found [list latch $inst]
            } elseif {$master eq $partition_master && [string match scan_in* $pin]} {
                lappend found [list partition "$inst $pin"]
            } elseif {[is_buffer $master] && $pin eq "A" && [info exists net_of($inst,Y)]} {
                lappend queue $net_of($inst,Y)
            }
        }
        if {[info exists scan_out_of($current)]} { lappend found [list port $scan_out_of($current)] }
    }
    return $found
}

# The partition pin that drives a scan output, back through buffers.
proc scan_source {net} {
    global loads master_of net_of partition_master
    for {set level 0} {$level < 32} {incr level} {
        set next ""
        foreach sink [expr {[info exists loads($net)] ? $loads($net) : {}}] {
            lassign $sink inst pin
            set master $master_of($inst)
            if {$master eq $partition_master && [string match scan_out* $pin]} { return "$inst $pin" }
            if {[is_buffer $master] && $pin eq "Y" && [info exists net_of($inst,A)]} { set next $net_of($inst,A) }
        }
        if {$next eq ""} { return "" }
        set net $next
    }
    return ""
}

set chain_faults {}

set partition_ports [expr {[llength [array names partition_box]] * $partition_chains}]
if {$partition_ports != $scan_first_port} {
    lappend chain_faults "$partition_ports partition chains for $scan_first_port ports"
}
set reached {}
for {set port 0} {$port < $scan_first_port} {incr port} {
    if {![info exists port_net(scan_in\[$port\])] || ![info exists port_net(scan_out\[$port\])]} {
        lappend chain_faults "partition chain $port has no port pair"
        continue
    }
    set next [scan_successors $port_net(scan_in\[$port\])]
    if {[llength $next] != 1 || [lindex $next 0 0] ne "partition"} {
        lappend chain_faults "scan_in\[$port\] reaches [llength $next] ends, not one partition"
        continue
    }
    lassign [lindex $next 0 1] inst pin
    set source [scan_source $port_net(scan_out\[$port\])]
    if {$source ne "$inst [string map {scan_in scan_out} $pin]"} {
        lappend chain_faults "scan_out\[$port\] is not driven by $inst [string map {scan_in scan_out} $pin]"
    }
    lappend reached "$inst $pin"
}
if {[llength [lsort -unique $reached]] != [llength $reached]} {
    lappend chain_faults "two ports reach the same partition chain"
}

set scan_flops 0
foreach inst $components {
    if {[string match SDF* [lindex $inst 1]]} { incr scan_flops }
}
set lengths {}
set stitched 0
set lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [expr {$scan_first_port + $chain}]
    if {![info exists port_net(scan_in\[$port\])]} {
        lappend chain_faults "top chain $chain: scan_in\[$port\] drives nothing"
        continue
    }
    set net $port_net(scan_in\[$port\])
    set length 0
    set end ""
    set visited {}
    while {$end eq ""} {
        set next [scan_successors $net]
        if {[llength $next] != 1} {
            lappend chain_faults "top chain $chain forks or stops after $length flops"
            break
        }
        lassign [lindex $next 0] kind name
        if {$kind eq "port"} {
            set end $name
            continue
        }
        if {$kind eq "partition"} {
            lappend chain_faults "top chain $chain runs into $name"
            break
        }
        if {[dict exists $visited $name]} {
            lappend chain_faults "top chain $chain loops at $name"
            break
        }
        dict set visited $name 1
        if {$kind eq "flop"} {
            incr length
            set output QN
        } else {
            incr lockups
            set output Q
        }
        if {![info exists net_of($name,$output)]} {
            lappend chain_faults "top chain $chain stops at $name"
            break
        }
        set net $net_of($name,$output)
    }
    if {$end ne "" && $end ne "scan_out\[$port\]"} { lappend chain_faults "top chain $chain ends at $end" }
    if {$end ne ""} { lappend lengths $length }
    incr stitched $length
}
if {$stitched != $scan_flops} { lappend chain_faults "$stitched of $scan_flops top scan flops on the chains" }
set port_count [llength [array names port_net {scan_in*}]]
if {$port_count != $scan_first_port + $scan_chains} {
    lappend chain_faults "$port_count scan inputs connected, expected [expr {$scan_first_port + $scan_chains}]"
}
report scan_chains [expr {[llength $chain_faults] == 0}] \
    [expr {[llength $chain_faults] ? [join $chain_faults {; }] :
           "$scan_first_port partition chains pass through, $scan_chains top chains of [join $lengths { }] flops, $lockups lockup [expr {$lockups == 1 ? "latch" : "latches"}]"}]

puts [expr {$failures ? "FLOORPLAN CHECK FAILED ($failures)" : "FLOORPLAN CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
