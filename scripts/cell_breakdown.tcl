# ==========================================================================
# cell_breakdown.tcl  Standard cells of one layout by origin
# ==========================================================================
# Writes class, count and area of CELL_DATABASE to CELL_TABLE, one line a
# class. The layout tools name the cells they add, so the name tells the
# origin, and every other cell comes from synthesis.

proc classify {name master} {
    if {[string match TAPCELL* $master]} { return tap }
    if {[regexp {^(ICG|SDF|DFF|DHL|DLL)} $master]} { return sequential }
    if {[regexp {^(clkbuf|clkload|cts)} $name] || [string match *_clock_buffer $name]} { return clock }
    if {[regexp {^(input|output)[0-9]+$} $name]} { return port }
    if {[regexp {^scan_out_buffer} $name]} { return scan }
    if {[regexp {^hold[0-9]+$} $name]} { return hold }
    if {[regexp {^(rebuffer|split|place|wire|max_cap|max_length|load_slew|gain|fanout|clone)[0-9]*} $name]} { return repair }
    return logic
}

read_db $::env(CELL_DATABASE)
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc area_um2 {master} {
    global dbu
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

set classes {logic sequential scan clock port hold repair tap}
foreach class $classes { dict set counts $class 0; dict set areas $class 0.0 }
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP)} $master_name]} continue
    set class [classify [$inst getName] $master_name]
    set area [area_um2 $master]

    # A scan flop's growth over its plain twin (the nearest drive below
    # where no twin of its size exists) counts as scan
    if {[regexp {^SDF([HL])x(\d)_(ASAP7_75t_\w+)$} $master_name -> edge size flavor]} {
        set plain "NULL"
        for {set twin $size} {$twin > 0 && $plain eq "NULL"} {incr twin -1} {
            set plain [$db findMaster DFF${edge}QNx${twin}_$flavor]
        }
        if {$plain eq "NULL"} { error "no plain twin of $master_name" }
        dict set areas scan [expr {[dict get $areas scan] + $area - [area_um2 $plain]}]
        set area [area_um2 $plain]
    }
    dict incr counts $class
    dict set areas $class [expr {[dict get $areas $class] + $area}]
}

set table [open $::env(CELL_TABLE) w]
foreach class $classes {
    puts $table [format "%s\t%d\t%.1f" $class [dict get $counts $class] [dict get $areas $class]]
}
close $table
