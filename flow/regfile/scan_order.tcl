# ==========================================================================
# scan_order.tcl  Scan chains reordered by clock-tree leaf
# ==========================================================================
# Sourced by the clock-tree stage once the tree stands. Each chain keeps its
# flops, but they are ordered leaf net by leaf net, so that a shift path
# crosses from one leaf to another only once a leaf. Shift paths inside a
# leaf see almost no skew and need no hold cells.

# The net that feeds a chain's first flop, behind the input's port buffer
proc chain_input {block chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set inverted 0
    for {set level 0} {$level < 8} {incr level} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        if {[llength $loads] != 1} { error "scan_in\[$chain\] has [llength $loads] loads on [$net getName]" }
        set load [lindex $loads 0]
        set master [[[$load getInst] getMaster] getName]
        if {[[$load getMTerm] getName] eq "SI"} {
            if {$inverted} { error "scan_in\[$chain\] reaches its first flop inverted" }
            return $net
        }
        if {[regexp {^(INV|CKINV)} $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![regexp {^(BUF|HB)} $master]} {
            error "scan_in\[$chain\] reaches [[$load getInst] getName]"
        }
        set net [[[$load getInst] findITerm Y] getNet]
    }
    error "scan_in\[$chain\] reaches no flop"
}

# The scan flop whose SI a net reaches, through the buffers and inverter
# pairs that repair added
proc next_scan_flop {net} {
    set pending [list $net 0]
    set found {}
    for {set level 0} {$level < 8 && [llength $pending]} {incr level} {
        set next {}
        foreach {current inverted} $pending {
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                    if {$inverted} { error "[$inst getName]/SI is reached through an odd number of inverters" }
                    lappend found $inst
                } elseif {[regexp {^(BUF|HB)} $master]} {
                    lappend next [[$inst findITerm Y] getNet] $inverted
                } elseif {[regexp {^(INV|CKINV)} $master]} {
                    lappend next [[$inst findITerm Y] getNet] [expr {!$inverted}]
                }
            }
        }
        set pending $next
    }
    if {[llength $found] > 1} { error "[$net getName] reaches [llength $found] scan inputs" }
    return [lindex $found 0]
}

proc chain_members {block chain} {
    set members {}
    set net [chain_input $block $chain]
    while {1} {
        set next [next_scan_flop $net]
        if {$next eq ""} break
        if {$next in $members} { error "scan chain $chain loops at [$next getName]" }
        lappend members $next
        set net [[$next findITerm QN] getNet]
    }
    if {![llength $members]} { error "scan chain $chain has no flop" }
    return $members
}

proc flop_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Units: a synchronizer's two stages stay together and in order.
proc chain_units {members} {
    set units {}
    set current {}
    foreach inst $members {
        set name [$inst getName]
        set last [expr {[llength $current] ? [[lindex $current end] getName] : ""}]
        if {[regsub {\.stage_last\M} $name {.stage_first} first_name] && $first_name eq $last} {
            lappend current $inst
            continue
        }
        if {[llength $current]} { lappend units $current }
        set current [list $inst]
    }
    lappend units $current
    return $units
}

proc reorder_chain {block chain} {
    set members [chain_members $block $chain]
    set units [chain_units $members]

    # Units by leaf net of their first flop
    set leaves {}
    foreach unit $units {
        set leaf [[[lindex $unit 0] findITerm CLK] getNet]
        dict lappend leaves [$leaf getName] $unit
    }

    # Leaves are swept by angle about the chain's centre, starting from the
    # scan input, so that the chain also ends near its ports. Units within a
    # leaf follow in nearest-neighbour order.
    set port_box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
    set position [list [$port_box xMin] [$port_box yMin]]
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
        lassign [flop_center $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set centre_x [expr {$sum_x / [llength $members]}]
    set centre_y [expr {$sum_y / [llength $members]}]
    set start_angle [expr {atan2([lindex $position 1] - $centre_y, [lindex $position 0] - $centre_x)}]
    set pi [expr {acos(-1)}]
    set sweep {}
    dict for {leaf leaf_units} $leaves {
        set sum_x 0.0
        set sum_y 0.0
        foreach unit $leaf_units {
            lassign [flop_center [lindex $unit 0]] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set angle [expr {atan2($sum_y / [llength $leaf_units] - $centre_y, $sum_x / [llength $leaf_units] - $centre_x)}]
        set turn [expr {fmod($angle - $start_angle + 4 * $pi, 2 * $pi)}]
        lappend sweep [list $turn $leaf]
    }
    set ordered {}
    foreach entry [lsort -real -index 0 $sweep] {
        set best [lindex $entry 1]
        set pending [dict get $leaves $best]
        dict unset leaves $best
        while {[llength $pending]} {
            set index 0
            set best_index 0
            set best_distance 1e30
            foreach unit $pending {
                set d [distance $position [flop_center [lindex $unit 0]]]
                if {$d < $best_distance} { set best_distance $d; set best_index $index }
                incr index
            }
            set unit [lindex $pending $best_index]
            set pending [lreplace $pending $best_index $best_index]
            lappend ordered {*}$unit
            set position [flop_center [lindex $unit end]]
        }
    }
    if {[llength $ordered] != [llength $members]} { error "scan chain $chain lost flops in reordering" }

    # The scan output is reached from the last flop through buffers and
    # inverter pairs. The new last flop takes over the dedicated part of that
    # path, the buffers that drive nothing else, and a shared buffer keeps
    # its functional loads on the old driver. A chain's inversion may change
    # with it, and the scan check reads it from the netlist.
    set out_net [[[lindex $members end] findITerm QN] getNet]
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set out_load ""
    set dedicated 1
    for {set level 0} {$level < 8} {incr level} {
        set driver [[$net getFirstOutput] getInst]
        set master [[$driver getMaster] getName]
        if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
            error "scan chain $chain: [$driver getName] drives its output"
        }
        set loads [llength [$net getITerms]]
        if {$loads - 1 + [llength [$net getBTerms]] > 1} { set dedicated 0 }
        set input [$driver findITerm A]
        if {$dedicated} { set out_load $input }
        set net [$input getNet]
        if {$net eq $out_net} break
    }
    if {$net ne $out_net} { error "scan chain $chain: its output is not reached from [[lindex $members end] getName]" }
    if {$out_load eq ""} { error "scan chain $chain: no buffer serves its output alone" }

    # Rewire
    set previous [chain_input $block $chain]
    foreach inst $ordered {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $previous
        }
    }
    $out_load disconnect
    $out_load connect $previous

    # Crossings between leaves, before and after
    set crossings_before 0
    set crossings_after 0
    foreach {list_name} {members ordered} {
        set count 0
        set last ""
        foreach inst [set $list_name] {
            set leaf [[[$inst findITerm CLK] getNet] getName]
            if {$last ne "" && $leaf ne $last} { incr count }
            set last $leaf
        }
        if {$list_name eq "members"} { set crossings_before $count } else { set crossings_after $count }
    }
    return [list [llength $ordered] $crossings_before $crossings_after [[lindex $ordered 0] getName] [[lindex $ordered end] getName]]
}
