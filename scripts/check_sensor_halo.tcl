# ==========================================================================
# check_sensor_halo.tcl  Cells and low wires in the sensor halo
# ==========================================================================
# Usage: openroad -no_init -no_splash -exit scripts/check_sensor_halo.tcl
# with LAYOUT_DEF (top layout) and PARTITION_LEF (partition abstract) set.
# Exit 0 when both checks pass, 1 when one fails, 2 on an input that is
# missing or cannot be read.

set halo_layers      {M1 M2 M3 M4}
set sensor_instance  u_sensor

proc stop {text} {
    puts stderr "ERROR: $text"
    exit 2
}

foreach name {LAYOUT_DEF PARTITION_LEF} {
    if {![info exists env($name)]} { stop "$name is not set" }
    if {![file readable $env($name)]} { stop "cannot read $env($name)" }
}
if {![info exists env(PLATFORM_DIR)]} { set env(PLATFORM_DIR) /opt/orfs/flow/platforms/asap7 }
foreach name {DESIGN_NAME RESULTS_DIR REPORTS_DIR} {
    if {![info exists env($name)]} { set env($name) "" }
}
set project_dir [file normalize [file join [file dirname [info script]] ..]]

if {[catch {
    source [file join $project_dir flow cluster settings.tcl]

    # ----------------------------------------------------------------------
    # Layout
    # ----------------------------------------------------------------------
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach flavor $threshold_flavors {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    read_lef $platform_dir/lef/$buffer_master.lef
    read_lef [file join $project_dir views $sensor_master.lef]
    read_lef $env(PARTITION_LEF)
    read_def $env(LAYOUT_DEF)

    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set sensor [$block findInst $sensor_instance]
    if {$sensor eq "NULL" || [[$sensor getMaster] getName] ne $sensor_master} {
        stop "$env(LAYOUT_DEF) has no $sensor_master instance $sensor_instance"
    }

    # The halo around the sensor, in database units
    set halo_dbu [expr {round($sensor_halo_um * $dbu)}]
    set sensor_box [$sensor getBBox]
    set halo_x1 [expr {[$sensor_box xMin] - $halo_dbu}]
    set halo_y1 [expr {[$sensor_box yMin] - $halo_dbu}]
    set halo_x2 [expr {[$sensor_box xMax] + $halo_dbu}]
    set halo_y2 [expr {[$sensor_box yMax] + $halo_dbu}]

    proc in_halo {x1 y1 x2 y2} {
        global halo_x1 halo_y1 halo_x2 halo_y2
        expr {$x1 < $halo_x2 && $x2 > $halo_x1 && $y1 < $halo_y2 && $y2 > $halo_y1}
    }

    # ----------------------------------------------------------------------
    # Cells
    # ----------------------------------------------------------------------
    set intruders {}
    foreach inst [$block getInsts] {
        if {$inst eq $sensor} continue
        set box [$inst getBBox]
        if {[in_halo [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
            lappend intruders "[$inst getName] ([[$inst getMaster] getName])"
        }
    }

    # ----------------------------------------------------------------------
    # Signal wires and vias on M1 to M4
    # ----------------------------------------------------------------------
    # A via counts when its lower layer is one of them, so the M4 landing of
    # a via up to M5 counts too.
    set wire_faults {}
    set wired_nets 0
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        incr wired_nets
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $piece]} {
                set shape [$piece cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} { set via [$shape getVia] }
                    set layer [[$via getBottomLayer] getName]
                } else {
                    set layer [[$shape getTechLayer] getName]
                }
                if {$layer ni $halo_layers} continue
                if {[in_halo [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
                    lappend wire_faults [format "%s on %s at (%.3f, %.3f)" [$net getName] $layer \
                        [expr {[$shape xMin] / double($dbu)}] [expr {[$shape yMin] / double($dbu)}]]
                }
            }
        }
    }
} message]} {
    stop $message
}

# --------------------------------------------------------------------------
# Verdicts
# --------------------------------------------------------------------------
set halo_text [format "(%.3f, %.3f) to (%.3f, %.3f)" [expr {$halo_x1 / double($dbu)}] [expr {$halo_y1 / double($dbu)}] \
                   [expr {$halo_x2 / double($dbu)}] [expr {$halo_y2 / double($dbu)}]]
set failures 0
proc report {name ok detail} {
    global failures
    puts [format "%-4s  %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr failures }
}

report halo_cells [expr {[llength $intruders] == 0}] \
    [expr {[llength $intruders] ? "[llength $intruders] cells in the halo $halo_text, first [join [lrange $intruders 0 2] {, }]" :
           "no cell in the halo $halo_text ($sensor_halo_um um)"}]
report halo_wires [expr {[llength $wire_faults] == 0}] \
    [expr {[llength $wire_faults] ? "[llength $wire_faults] signal shapes on [join $halo_layers { }] over the sensor or halo, first [join [lrange $wire_faults 0 2] {; }]" :
           "no signal shape on [join $halo_layers { }] over the sensor or halo, $wired_nets routed nets"}]

# A layout with no routed signal net cannot show the wires clean.
if {$wired_nets == 0} {
    report routed 0 "no signal net has wires; give a routed layout"
}

puts [expr {$failures ? "SENSOR HALO CHECK FAILED ($failures)" : "SENSOR HALO CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
