#!/usr/bin/env tclsh
# ==========================================================================
# check_floorplan.tcl  Placed partition against its floorplan and scan targets
# ==========================================================================
# Usage: tclsh scripts/check_floorplan.tcl PLACED.def
# Exit 0 when every check passes, 1 when one fails, 2 on an input that is
# missing or cannot be read.

# Tolerances of this check
set utilization_tolerance_pct  3.0
# The clock tree, hold repair and the repair on the global routes add about
# 4.4 points of utilization after placement (56% routed against 51.6%
# placed in release 1.2), so the placed design is held at or above the
# target less that, within the tolerance. Since the constraints hold the
# macro inputs to 227 ps (release 1.3), the placement's own repairs buffer
# and size more, and the placed design stands above that (55.9% placed,
# 59.4% after the global route stage, on the same outline): the upper bound
# is the placer's target density, above which it cannot spread the cells.
set post_place_points          4.4
set position_tolerance_um      0.5
set keepout_slack_um           0.005
set chain_imbalance_flops      2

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

if {[llength $argv] != 1} { stop "usage: tclsh scripts/check_floorplan.tcl PLACED.def" }
set def_path [lindex $argv 0]

# --------------------------------------------------------------------------
# Flow settings
# --------------------------------------------------------------------------
if {![info exists env(PLATFORM_DIR)]} { set env(PLATFORM_DIR) /opt/orfs/flow/platforms/asap7 }
foreach name {DESIGN_NAME RESULTS_DIR REPORTS_DIR} {
    if {![info exists env($name)]} { set env($name) "" }
}
set settings_path [file join [file dirname [info script]] .. flow regfile settings.tcl]
if {![file readable $settings_path]} { stop "cannot read $settings_path" }
source $settings_path

# --------------------------------------------------------------------------
# Cell sizes
# --------------------------------------------------------------------------
set lef_files [list $platform_dir/lef/$macro_master.lef]
foreach flavor $threshold_flavors {
    lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach path $lef_files {
    set name ""
    set class core
    foreach line [split [read_text $path] "\n"] {
        if {[regexp {^MACRO (\S+)} $line -> name]} {
            set class core
        } elseif {[regexp {^\s+CLASS BLOCK} $line]} {
            set class block
        } elseif {$name ne "" && [regexp {^\s+SIZE ([0-9.]+) BY ([0-9.]+) ;} $line -> width height]} {
            set cell_size($name) [list $width $height $class]
        } elseif {[regexp {^END (\S+)} $line -> ended] && $ended eq $name} {
            if {![info exists cell_size($name)]} { stop "$path: no SIZE for $name" }
            set cell_size($name) [lreplace $cell_size($name) 2 2 $class]
            set name ""
        }
    }
}

# --------------------------------------------------------------------------
# Placed design
# --------------------------------------------------------------------------
set def [read_text $def_path]

if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $def -> dbu]} { stop "$def_path: no UNITS" }
if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $def -> die_x1 die_y1 die_x2 die_y2]} {
    stop "$def_path: DIEAREA is not one rectangle"
}
foreach name {die_x1 die_y1 die_x2 die_y2} { set $name [expr {[set $name] / double($dbu)}] }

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

# Components
set macros {}
set cells {}
foreach entry [section COMPONENTS] {
    if {![regexp {^- (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)$} \
              $entry -> name master status x y orient]} {
        stop "unparsed or unplaced component: $entry"
    }
    if {![info exists cell_size($master)]} { stop "no LEF size for $master ($name)" }
    set master_of($name) $master
    lassign $cell_size($master) width height class
    set record [list $name $master [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $orient $width $height]
    if {$class eq "block"} { lappend macros $record } else { lappend cells $record }
}

# Pins
set pins {}
foreach entry [section PINS] {
    if {![regexp {^- (\S+) \+ NET (\S+)} $entry -> name net]} { stop "unparsed pin: $entry" }
    set layers {}
    foreach {all layer} [regexp -all -inline {LAYER (\S+)} $entry] { lappend layers $layer }
    set use [expr {[regexp {USE (POWER|GROUND)} $entry] ? "supply" : "signal"}]
    if {$use eq "signal"} {
        if {![regexp {\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)} $entry -> x y]} {
            stop "pin $name is not placed"
        }
        lappend pins [list $name [lsort -unique $layers] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    } else {
        set supply_layers($name) [lsort -unique $layers]
    }
}

# Nets
array set loads {}
array set net_of {}
array set port_net {}
foreach entry [section NETS] {
    if {![regexp {^- (\S+)} $entry -> net]} { stop "unparsed net: $entry" }
    foreach {all inst pin} [regexp -all -inline {\( (\S+) (\S+) \)} $entry] {
        if {$inst eq "PIN"} {
            set port_net($pin) $net
        } else {
            set net_of($inst,$pin) $net
            lappend loads($net) [list $inst $pin]
        }
    }
}

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------
# A miss listed in signoff/pending as floorplan_regfile.ITEM stays open and
# does not fail the check. A listed item that passes fails, so that a row is
# removed once its miss is mended.
set pending {}
if {[file exists signoff/pending]} {
    foreach line [split [read_text signoff/pending] "\n"] {
        if {[regexp {^floorplan_regfile\.(\S+)\s+\S} $line -> item]} {
            dict set pending $item 1
        }
    }
}

set failures 0
set open_items 0
proc report {name ok detail} {
    global failures open_items pending
    set listed [dict exists $pending $name]
    if {$ok && $listed} {
        set verdict FAIL
        set detail "$detail; listed as pending but passes"
    } elseif {!$ok && $listed} {
        set verdict OPEN
    } else {
        set verdict [expr {$ok ? "PASS" : "FAIL"}]
    }
    puts [format "%-4s  %-22s %s" $verdict $name $detail]
    if {$verdict eq "FAIL"} { incr failures }
    if {$verdict eq "OPEN"} { incr open_items }
}

# Settings of the flow
set top_signal [lindex [split $signal_layers -] end]
report settings [expr {abs($target_utilization - 0.56) < 1e-6 && $scan_chains == 8 &&
                       $top_signal in {M1 M2 M3 M4 M5 M6} && [tcl::mathfunc::max {*}$pin_channel_um] <= 10.0 &&
                       [llength [lsearch -all -inline -not $pin_layers {M[1-6]}]] == 0}] \
    "utilization $target_utilization, chains $scan_chains, signal layers $signal_layers, pin layers $pin_layers"

# Utilization
set cell_area 0.0
foreach cell $cells {
    lassign $cell name master x y orient width height
    set cell_area [expr {$cell_area + $width * $height}]
}
set macro_area 0.0
foreach macro $macros {
    lassign $macro name master x y orient width height
    set macro_area [expr {$macro_area + $width * $height}]
}
set core_area [expr {($die_x2 - $die_x1) * ($die_y2 - $die_y1)}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set placed_target [expr {100.0 * $target_utilization - $post_place_points}]
set placed_most [expr {100.0 * $place_density}]
report utilization [expr {$utilization >= $placed_target - $utilization_tolerance_pct && $utilization <= $placed_most}] \
    [format "%.1f%% placed (at least %.1f%% less %.0f, at most the placer's %.0f%%; %.0f%% routed), cells %.0f um2, core less macros %.0f um2" \
         $utilization $placed_target $utilization_tolerance_pct $placed_most [expr {100.0 * $target_utilization}] \
         $cell_area [expr {$core_area - $macro_area}]]

# Macros: count, orientation, rows, facing pairs and channels
set turned {}
foreach macro $macros {
    lassign $macro name master x y orient
    if {$orient ni {N FN S FS}} { lappend turned "$name $orient" }
}
report macro_orientation [expr {[llength $macros] == 8 && [llength $turned] == 0}] \
    "[llength $macros] macros[expr {[llength $turned] ? ", turned: [join $turned {, }]" : ", none turned"}]"

set row_faults {}
set channels {}
foreach row {south north} {
    set members {}
    foreach macro $macros {
        lassign $macro name master x y orient width height
        set at_south [expr {abs($y - $die_y1) < $position_tolerance_um}]
        set at_north [expr {abs($y + $height - $die_y2) < $position_tolerance_um}]
        if {($row eq "south" && $at_south) || ($row eq "north" && $at_north)} { lappend members $macro }
    }
    set members [lsort -real -index 2 $members]
    if {[llength $members] != 4} {
        lappend row_faults "$row row holds [llength $members] macros"
        continue
    }
    # Both rows face their pins to the band: the south row is mirrored about x.
    set expected [dict get {north {FN N FN N} south {S FS S FS}} $row]
    if {[lmap macro $members { lindex $macro 4 }] ne $expected} {
        lappend row_faults "$row row is [lmap macro $members { lindex $macro 4 }], not $expected"
    }
    set strip [expr {[lindex $members 0 2] - $die_x1}]
    if {abs($strip - $outer_strip_um) > $position_tolerance_um} {
        lappend row_faults [format "%s row set back %.2f um" $row $strip]
    }
    foreach {left right} {0 1 2 3} {
        set gap [expr {[lindex $members $right 2] - [lindex $members $left 2] - [lindex $members $left 5]}]
        lappend channels [format %.2f $gap]
        if {abs($gap - [lindex $pin_channel_um [expr {$left / 2}]]) > $position_tolerance_um} {
            lappend row_faults [format "%s channel %d-%d is %.2f um" $row $left $right $gap]
        }
    }
}
report macro_rows [expr {[llength $row_faults] == 0}] \
    [expr {[llength $row_faults] ? [join $row_faults {; }] : "facing pairs, channels [join $channels { }] um"}]

# Keep-outs around macros
set intrusions 0
set first_intrusion ""
foreach macro $macros {
    lassign $macro name master mx my orient mw mh
    set x1 [expr {$mx - $macro_halo_um + $keepout_slack_um}]
    set y1 [expr {$my - $macro_halo_y_um + $keepout_slack_um}]
    set x2 [expr {$mx + $mw + $macro_halo_um - $keepout_slack_um}]
    set y2 [expr {$my + $mh + $macro_halo_y_um - $keepout_slack_um}]
    foreach cell $cells {
        lassign $cell cell_name master x y orient width height
        if {$x < $x2 && $x + $width > $x1 && $y < $y2 && $y + $height > $y1} {
            incr intrusions
            if {$first_intrusion eq ""} { set first_intrusion "$cell_name at $name" }
        }
    }
}
report keepouts [expr {$intrusions == 0}] \
    [expr {$intrusions ? "$intrusions cells inside a macro's halo, first $first_intrusion" : "no cell within ${macro_halo_um} um of a macro's side or ${macro_halo_y_um} um of its top and bottom"}]

# Pins: sides, band and layers
set south_top 0.0
set north_bottom $die_y2
foreach macro $macros {
    lassign $macro name master x y orient width height
    if {$y + $height < ($die_y1 + $die_y2) / 2} {
        set south_top [expr {max($south_top, $y + $height)}]
    } else {
        set north_bottom [expr {min($north_bottom, $y)}]
    }
}
set pin_faults {}
set outer_count 0
set inner_count 0
foreach pin $pins {
    lassign $pin name layers x y
    foreach layer $layers {
        if {$layer ni $pin_layers} { lappend pin_faults "$name on $layer" }
    }
    if {[string match {seq_*} $name] || [string match {ex_*} $name] || [string match {wb_*} $name]} {
        incr outer_count
        if {$x > $die_x1 + $position_tolerance_um} { lappend pin_faults "$name not on the west edge" }
    } elseif {[regexp {^(lnch_|rel_|scan_|core_clk$|rst_n$|test_mode$)} $name]} {
        incr inner_count
        if {$x < $die_x2 - $position_tolerance_um} { lappend pin_faults "$name not on the east edge" }
        if {$y < $south_top || $y > $north_bottom} { lappend pin_faults "$name outside the band" }
    } else {
        lappend pin_faults "$name belongs to no edge"
    }
}
foreach bus {ex_opa ex_opb wb_data} {
    set previous -1.0
    for {set bit 0} {$bit < 512} {incr bit} {
        set index [lsearch -exact -index 0 $pins "$bus\[$bit\]"]
        if {$index < 0} { lappend pin_faults "no pin $bus\[$bit\]"; break }
        set y [lindex $pins $index 3]
        if {$y < $previous} { lappend pin_faults "$bus\[$bit\] out of lane order"; break }
        set previous $y
    }
}
foreach {supply layers} [array get supply_layers] {
    if {$layers ne $pin_layers_supply} { lappend pin_faults "$supply pins on $layers" }
}
report pins [expr {[llength $pin_faults] == 0}] \
    [expr {[llength $pin_faults] ? "[llength $pin_faults] faults, first: [join [lrange $pin_faults 0 2] {; }]" :
           "$outer_count on the west edge in lane order, $inner_count in the east band, supplies on $pin_layers_supply"}]

# Routing layers
set high_layers [lsort -unique [regexp -all -inline {\m(?:M7|M8|M9|Pad)\M} [regexp -inline {\nSPECIALNETS.*} $def]]]
report routing_layers [expr {[llength $high_layers] == 0}] \
    [expr {[llength $high_layers] ? "wires on [join $high_layers { }]" : "nothing above M6"}]

# Scan chains, traced from each scan_in through buffers to scan_out
proc scan_successors {net} {
    global loads master_of net_of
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
            } elseif {[regexp {^(BUF|HB|INV)} $master] && $pin eq "A" && [info exists net_of($inst,Y)]} {
                lappend queue $net_of($inst,Y)
            }
        }
        foreach {port port_net_name} [array get ::port_net scan_out*] {
            if {$port_net_name eq $current} { lappend found [list port $port] }
        }
    }
    return $found
}

set scan_flops 0
foreach cell $cells {
    if {[string match SDF* [lindex $cell 1]]} { incr scan_flops }
}
set chain_faults {}
set lengths {}
set stitched 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {![info exists port_net(scan_in\[$chain\])]} {
        lappend chain_faults "scan_in\[$chain\] drives nothing"
        continue
    }
    set net $port_net(scan_in\[$chain\])
    set length 0
    set end ""
    while {$end eq ""} {
        set next [scan_successors $net]
        if {[llength $next] != 1} {
            lappend chain_faults "chain $chain forks or stops after $length flops"
            break
        }
        lassign [lindex $next 0] kind name
        if {$kind eq "port"} {
            set end $name
        } else {
            incr length
            if {![info exists net_of($name,QN)] || $length > $scan_flops} {
                lappend chain_faults "chain $chain stops at $name"
                break
            }
            set net $net_of($name,QN)
        }
    }
    if {$end ne "" && $end ne "scan_out\[$chain\]"} { lappend chain_faults "chain $chain ends at $end" }
    lappend lengths $length
    incr stitched $length
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > $chain_imbalance_flops} {
    lappend chain_faults "lengths [join $lengths { }] are not balanced"
}
if {$stitched != $scan_flops} { lappend chain_faults "$stitched of $scan_flops scan flops on the chains" }
if {[llength [array names port_net {scan_in*}]] != $scan_chains} {
    lappend chain_faults "[llength [array names port_net {scan_in*}]] scan inputs for $scan_chains chains"
}
report scan_chains [expr {[llength $chain_faults] == 0}] \
    [expr {[llength $chain_faults] ? [join $chain_faults {; }] : "$scan_chains chains of [join $lengths { }] flops"}]

if {$failures} {
    puts "FLOORPLAN CHECK FAILED ($failures)"
} elseif {$open_items} {
    puts "FLOORPLAN CHECK OPEN ($open_items pending)"
} else {
    puts "FLOORPLAN CHECK PASSED"
}
exit [expr {$failures ? 1 : 0}]
