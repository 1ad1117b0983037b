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

    # Leaves in nearest-neighbour order from the scan input, units likewise
    set position [[[$block findBTerm "scan_in\[$chain\]"] getBBox] xMin]
    set position [list $position [[[$block findBTerm "scan_in\[$chain\]"] getBBox] yMin]]
    set ordered {}
    while {[dict size $leaves]} {
        set best ""
        set best_distance 1e30
        dict for {leaf leaf_units} $leaves {
            foreach unit $leaf_units {
                set d [distance $position [flop_center [lindex $unit 0]]]
                if {$d < $best_distance} { set best_distance $d; set best $leaf }
            }
        }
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
    # inverter pairs only.
    set out_net [[[lindex $members end] findITerm QN] getNet]
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set out_load ""
    for {set level 0} {$level < 8 && $out_load eq ""} {incr level} {
        set driver [[$net getFirstOutput] getInst]
        if {![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} {
            error "scan chain $chain: [$driver getName] drives its output"
        }
        set input [$driver findITerm A]
        if {[$input getNet] eq $out_net} { set out_load $input }
        set net [$input getNet]
    }
    if {$out_load eq ""} { error "scan chain $chain: its output is not reached from [[lindex $members end] getName]" }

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
