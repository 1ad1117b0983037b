# ==========================================================================
# stitch.tcl  Top-level scan chains by clock domain and location
# ==========================================================================

source flow/cluster/settings.tcl
source flow/cluster/views.tcl
open_stage 4_place

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set buffer_master [$db findMaster $scan_out_buffer]
set latch_master  [$db findMaster $lockup_master]

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {inst pin} {
    global block
    set iterm [$inst findITerm $pin]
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

# The clock port behind a clock pin, through buffers, inverters and gates.
proc clock_port {iterm} {
    for {set level 0} {$level < 12} {incr level} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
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

# A scan output is driven through a buffer from the chain's last cell. The
# tie cell that held the port low in the netlist goes once nothing reads it.
proc drive_scan_out {name net} {
    global block buffer_master dbu
    set port [port_net $name]
    set driver [$port getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set buffer [$driver getInst]
        set input [$buffer findITerm A]
        set old [$input getNet]
        $input connect $net
    } else {
        set old $port
        if {$driver ne "NULL" } {
            set old [odb::dbNet_create $block "${name}_tie"]
            set tie $driver
            $tie disconnect
            $tie connect $old
        }
        set buffer [odb::dbInst_create $block $buffer_master "[string map {[ _ ] {}} $name]_buffer"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $port
        set pin [[$block findBTerm $name] getBBox]
        $buffer setLocation [$pin xMin] [expr {[$pin yMax] + 2 * $dbu}]
        $buffer setPlacementStatus PLACED
    }
    if {$old ne "NULL" && $old ne $port} {
        set loads 0
        foreach iterm [$old getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        if {$loads == 0 && [llength [$old getBTerms]] == 0} {
            foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
            odb::dbNet_destroy $old
        }
    }
}

# --------------------------------------------------------------------------
# Units
# --------------------------------------------------------------------------
# A synchronizer's stages stay together in their own order, so that no
# chain ends on a first stage and each stage feeds only the next one.
set flops {}
set domain {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set clock [clock_port [$inst findITerm CLK]]
    if {$clock ni $domain_order} {
        error "flop [$inst getName] is clocked by no clock port ($clock)"
    }
    lappend flops $inst
    dict set domain $inst $clock
}

set groups {}
foreach inst $flops {
    if {[regexp $sync_pattern [$inst getName]]} {
        set owner [join [lrange [split [$inst getName] .] 0 end-1] .]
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
    lappend units [list [dict get $domain $first] {*}[center $first] $ordered]
    lappend grouped {*}$members
}
foreach inst $flops {
    if {$inst ni $grouped} { lappend units [list [dict get $domain $inst] {*}[center $inst] [list $inst]] }
}

# --------------------------------------------------------------------------
# Order
# --------------------------------------------------------------------------
# Inside a domain the spine is cut into bands along its length, each swept
# the other way from the last, so that neighbours in a chain sit together.
set bands [expr {2 * $scan_chains}]
set spine_low  [$die xMax]
set spine_high [$die xMin]
foreach unit $units {
    set x [lindex $unit 1]
    set spine_low  [expr {min($spine_low, $x)}]
    set spine_high [expr {max($spine_high, $x)}]
}
set width [expr {max(1, $spine_high - $spine_low + 1)}]

set keyed {}
foreach unit $units {
    lassign $unit clock x y
    set band [expr {min($bands - 1, int(($x - $spine_low) * $bands / $width))}]
    set key [expr {$band % 2 == 0 ? $y : -$y}]
    lappend keyed [list $band $key {*}$unit]
}
set sorted [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]

# The reference domain has a chain of its own, whose ports are timed
# against sns_ref_clk, so that no scan path joins that clock to the others.
# The other domains follow each other through the remaining chains.
set chain_members {}
set remaining {}
foreach clock $domain_order {
    set members {}
    foreach unit $sorted {
        if {[lindex $unit 2] eq $clock} { lappend members {*}[lindex $unit 5] }
    }
    if {$clock in $own_chain_clocks} {
        lappend chain_members $members
    } else {
        lappend remaining {*}$members
    }
}

set total [llength $remaining]
set parts [expr {$scan_chains - [llength $chain_members]}]
set start 0
for {set part 0} {$part < $parts} {incr part} {
    set stop [expr {($part + 1) * $total / $parts}]
    # A cut inside a synchronizer moves to its end.
    while {$stop < $total && [driving_flop [[lindex $remaining $stop] findITerm D]] eq [lindex $remaining [expr {$stop - 1}]] &&
           [regexp $sync_pattern [[lindex $remaining $stop] getName]]} {
        incr stop
    }
    lappend chain_members [lrange $remaining $start [expr {$stop - 1}]]
    set start $stop
}

# --------------------------------------------------------------------------
# Stitching
# --------------------------------------------------------------------------
# Where the clock changes inside a chain, a latch that is open while the
# launching clock is low holds the last bit of the old domain for half a
# cycle, so the first flop of the new domain meets hold whatever the skew.
set report [open $reports_dir/scan_chains.rpt w]
puts $report [format "%-6s %-12s %8s %8s  %-48s %s" port clock length lockups first last]

set latches 0
set chain 0
foreach members $chain_members {
    set port [expr {$scan_first_port + $chain}]
    set previous [port_net "scan_in\[$port\]"]
    set previous_flop ""
    set lockups 0
    foreach inst $members {
        if {$previous_flop ne "" && [dict get $domain $inst] ne [dict get $domain $previous_flop]} {
            set latch [odb::dbInst_create $block $latch_master "scan_lockup_$latches"]
            [$latch findITerm D] connect $previous
            [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
            lassign [center $previous_flop] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            set previous [output_net $latch Q]
            incr latches
            incr lockups
        }
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
        set previous_flop $inst
    }

    drive_scan_out "scan_out\[$port\]" $previous

    set clocks [lsort -unique [lmap inst $members { dict get $domain $inst }]]
    puts $report [format "%-6d %-12s %8d %8d  %-48s %s" $port [join $clocks ,] [llength $members] $lockups \
                         [[lindex $members 0] getName] [[lindex $members end] getName]]
    incr chain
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
