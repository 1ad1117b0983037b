# ==========================================================================
# stitch.tcl  Scan chains stitched by location
# ==========================================================================

source flow/regfile/settings.tcl
source flow/regfile/views.tcl
open_stage 4_place

set db    [ord::get_db]
set block [ord::get_db_block]
set buffer_master [$db findMaster $scan_out_buffer]
set die   [$block getDieArea]

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {inst} {
    global block
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# The flop that drives a pin, through buffers and inverters.
proc driving_flop {iterm} {
    for {set level 0} {$level < 6} {incr level} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} { return $inst }
        if {![regexp {^(BUF|INV|HB)} $master]} { return "" }
        set iterm [$inst findITerm A]
    }
    return ""
}

# A scan output is driven through a buffer from the chain's last flop. The
# port buffer of synthesis is kept where there is one. The tie cell that fed
# the port goes once nothing else reads it.
proc drive_scan_out {chain net} {
    global block buffer_master
    set port [port_net "scan_out\[$chain\]"]
    set driver [$port getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set buffer [$driver getInst]
        set input [$buffer findITerm A]
        set old [$input getNet]
        $input connect $net
    } else {
        set old "NULL"
        if {$driver ne "NULL"} {
            set tie [$driver getInst]
            $driver disconnect
            if {[string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
        }
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $port
        set pin [[$block findBTerm "scan_out\[$chain\]"] getBBox]
        $buffer setLocation [expr {[$pin xMin] - 2 * [$block getDbUnitsPerMicron]}] [$pin yMin]
        $buffer setPlacementStatus PLACED
    }
    if {$old ne "NULL"} {
        set loads 0
        foreach iterm [$old getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        if {$loads == 0 && [llength [$old getBTerms]] == 0} {
            foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
            odb::dbNet_destroy $old
        }
    }
    return $buffer
}

# --------------------------------------------------------------------------
# Units
# --------------------------------------------------------------------------
# A synchronizer's stages stay together in their own order, so that no
# chain ends on a first stage and each stage feeds only the next one.
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { lappend flops $inst }
}

set groups {}
foreach inst $flops {
    if {[regexp $sync_pattern [$inst getName]]} {
        regsub $sync_pattern [$inst getName] {.stage} owner
        regsub {\$.*$} $owner {} owner
        dict lappend groups $owner $inst
    }
}

set units {}
set grouped {}
dict for {owner members} $groups {
    set first ""
    foreach inst $members {
        if {[driving_flop [$inst findITerm D]] ni $members} { set first $inst }
    }
    if {$first eq ""} {
        error "synchronizer $owner has no first stage"
    }
    set ordered [list $first]
    while {[llength $ordered] < [llength $members]} {
        set next ""
        foreach inst $members {
            if {[driving_flop [$inst findITerm D]] eq [lindex $ordered end]} { set next $inst }
        }
        if {$next eq "" || $next in $ordered} {
            error "synchronizer $owner is not a simple chain of stages"
        }
        lappend ordered $next
    }
    lappend units [list {*}[center $first] $ordered]
    lappend grouped {*}$members
}
foreach inst $flops {
    if {$inst ni $grouped} { lappend units [list {*}[center $inst] [list $inst]] }
}

# --------------------------------------------------------------------------
# Order
# --------------------------------------------------------------------------
# Twice as many bands as chains, each swept in the opposite direction to the
# last. Cut in equal counts, every chain covers about two bands and starts
# and ends near the inner edge, where its ports are.
set bands [expr {2 * $scan_chains}]
set height [expr {[$die yMax] - [$die yMin]}]
set banded {}
foreach unit $units {
    lassign $unit x y
    set band [expr {min($bands - 1, int(($y - [$die yMin]) * $bands / $height))}]
    set key [expr {$band % 2 == 0 ? -$x : $x}]
    lappend banded [list $band $key {*}$unit]
}
set ordered {}
foreach unit [lsort -integer -index 0 [lsort -integer -index 1 $banded]] {
    lappend ordered {*}[lindex $unit 4]
}

# --------------------------------------------------------------------------
# Stitching
# --------------------------------------------------------------------------
set total [llength $ordered]
set report [open $reports_dir/scan_chains.rpt w]
puts $report [format "%-6s %8s  %-40s %s" chain length first last]

set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set stop [expr {($chain + 1) * $total / $scan_chains}]
    # A cut inside a synchronizer moves to its end.
    while {$stop < $total && [driving_flop [[lindex $ordered $stop] findITerm D]] eq [lindex $ordered [expr {$stop - 1}]] &&
           [regexp $sync_pattern [[lindex $ordered $stop] getName]]} {
        incr stop
    }
    set members [lrange $ordered $start [expr {$stop - 1}]]

    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }

    drive_scan_out $chain $previous

    puts $report [format "%-6d %8d  %-40s %s" $chain [llength $members] \
                         [[lindex $members 0] getName] [[lindex $members end] getName]]
    set start $stop
}
close $report
global_connect

# Constraints: every endpoint timed, scan inputs included.
check_setup -verbose -unconstrained_endpoints -no_clock > $reports_dir/stitch_check_setup.rpt
set setup_report [open $reports_dir/stitch_check_setup.rpt]
set setup_text [read $setup_report]
close $setup_report
if {[string trim $setup_text] ne ""} {
    puts $setup_text
    error "constraints leave endpoints or clock pins untimed"
}

save_stage 5_stitch
write_verilog $results_dir/5_stitch.v
