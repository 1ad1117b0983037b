# ==========================================================================
# clock_balance.tcl  Clock roots and partition branches balanced by corner
# ==========================================================================
# Sourced by the clock-tree and global-route stages. The partition's own
# tree slows by 1.79 times from the fast to the slow corner and the
# spine's root delay of standard-threshold buffers by 1.94, so no one
# buffer keeps a branch balanced at both: each delay is built of two
# flavours of the tree's buffers, the standard-threshold one, which slows
# most, and a super-low-threshold one, which slows least, in the numbers
# that bring the target nearest at both corners. The register tree's root
# and axi_clk's are delayed the same way. The tolerance is half a
# fast-corner buffer, scaled by the spine's latency at the slow corner.
#
# The caller sets partition_pins (clock pins of the copies),
# partition_insertion (view insertion by corner) and balance_parasitics
# (the estimate_parasitics option of its stage).

set delay_cells [list $clock_delay_cell $clock_delay_cell_flat]

proc partition_arrival {iterm corner} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no core_clk arrival at [get_full_name $pin] ($corner)"
    }
    expr {($early + $late) / 2}
}

proc partition_total {iterm corner} {
    global partition_insertion
    expr {[partition_arrival $iterm $corner] + [dict get $partition_insertion $corner]}
}

proc partition_totals {iterm} {
    global balance_corners
    set result {}
    foreach corner $balance_corners { dict set result $corner [partition_total $iterm $corner] }
    return $result
}

proc spine_mean {} {
    global balance_corners
    set means {}
    foreach corner $balance_corners { dict set means $corner [mean_clock_arrival core_clk $corner] }
    return $means
}

proc latest_partitions {} {
    global partition_pins balance_corners
    set result {}
    foreach corner $balance_corners {
        dict set result $corner [tcl::mathfunc::max {*}[lmap iterm $partition_pins { partition_total $iterm $corner }]]
    }
    return $result
}

proc tolerances {means} {
    global balance_corners clock_delay_tolerance
    set reference [dict get $means [lindex $balance_corners end]]
    set result {}
    foreach corner $balance_corners {
        dict set result $corner [expr {$clock_delay_tolerance * [dict get $means $corner] / $reference}]
    }
    return $result
}

# The numbers of each delay cell, together at most the limit, that bring
# a shortfall by corner closest to zero, judged by the worst corner
# against its tolerance; at a tie a shortfall is left rather than an
# excess.
proc delay_mix {shortfall steps tolerance} {
    global balance_corners clock_delay_limit
    set best ""
    for {set first 0} {$first <= $clock_delay_limit} {incr first} {
        for {set second 0} {$first + $second <= $clock_delay_limit} {incr second} {
            set score 0.0
            foreach corner $balance_corners {
                set left [expr {[dict get $shortfall $corner] - $first * [dict get $steps 0 $corner] \
                                - $second * [dict get $steps 1 $corner]}]
                set score [expr {max($score, abs($left) / [dict get $tolerance $corner] + ($left < 0 ? 0.01 : 0))}]
            }
            if {$best eq "" || $score < [lindex $best 0]} { set best [list $score $first $second] }
        }
    }
    return [lrange $best 1 2]
}

# A stage that routes its cells in increments redefines these two.
proc balance_before_insert {} {}
proc balance_after_insert {} {}

# Puts count delay cells of one kind in series, each in front of the loads
# that `where` names ({-net NAME} or {-load_pins PINS}, read again before
# each cell), near x y (dbu). Returns the change of `measure` (a command
# that gives a value by corner) per cell.
proc insert_delays {kind count where x y prefix measure} {
    global delay_cells balance_corners balance_parasitics
    upvar #0 delay_serial serial
    if {![info exists serial]} { set serial 0 }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set before [{*}$measure]
    balance_before_insert
    for {set index 0} {$index < $count} {incr index} {
        set name ${prefix}_$serial
        insert_buffer {*}[uplevel #0 [list subst $where]] -buffer_cell [lindex $delay_cells $kind] \
                      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 0.5 * ($serial % 12)}]] \
                      -buffer_name $name -net_name $name
        incr serial
    }
    detailed_placement
    balance_after_insert
    estimate_parasitics {*}$balance_parasitics
    set after [{*}$measure]
    set step {}
    foreach corner $balance_corners {
        dict set step $corner [expr {$count > 0 ? ([dict get $after $corner] - [dict get $before $corner]) / $count : 0.0}]
    }
    return $step
}

# Steps of the two cells at a branch foot, first guesses in ps, replaced
# by the first measured step of each kind.
set branch_steps {0 {slow 32.4 fast 16.7} 1 {slow 27.0 fast 17.0}}
set branch_measured {}

# Delays one branch at its foot, in up to three rounds of the mix.
proc balance_branch {iterm foot prefix} {
    global balance_corners partition_clock_lead branch_steps branch_measured
    set means [spine_mean]
    set tolerance [tolerances $means]
    set added {0 0}
    for {set round 0} {$round < 3} {incr round} {
        set shortfall {}
        foreach corner $balance_corners {
            dict set shortfall $corner [expr {[dict get $means $corner] - $partition_clock_lead \
                                              - [partition_total $iterm $corner]}]
        }
        lassign [delay_mix $shortfall $branch_steps $tolerance] first second
        if {$first + $second == 0} break
        set box [$foot getBBox]
        foreach kind {0 1} count [list $first $second] {
            if {$count == 0} continue
            set foot_net [[[$foot findITerm Y] getNet] getName]
            set step [insert_delays $kind $count [list -net $foot_net] [$box xMin] [$box yMax] \
                          $prefix [list partition_totals $iterm]]
            lset added $kind [expr {[lindex $added $kind] + $count}]
            if {$kind ni $branch_measured} {
                dict set branch_steps $kind $step
                lappend branch_measured $kind
            }
        }
    }
    set text {}
    foreach corner $balance_corners {
        lappend text [format "%s %.1f ps against %.1f ps" $corner [partition_total $iterm $corner] \
                             [expr {[dict get $means $corner] - $partition_clock_lead}]]
    }
    puts "[[$iterm getInst] getName]: [lindex $added 0] + [lindex $added 1] delay cells, [join $text {, }]"
}

# Delays the register tree at its root (the loads that `where` names) until
# the latest partition, with the clock lead, meets the spine registers'
# mean at every corner, in up to four rounds of the mix, each with the
# steps that the last one measured.
set root_steps {0 {slow 32.4 fast 16.7} 1 {slow 27.0 fast 17.0}}

proc balance_root {where x y prefix} {
    global balance_corners partition_clock_lead root_steps
    set cells {0 0}
    for {set round 0} {$round < 4} {incr round} {
        set means [spine_mean]
        set latest [latest_partitions]
        set shortfall {}
        foreach corner $balance_corners {
            dict set shortfall $corner [expr {[dict get $latest $corner] + $partition_clock_lead - [dict get $means $corner]}]
        }
        lassign [delay_mix $shortfall $root_steps [tolerances $means]] first second
        if {$first + $second == 0} break
        foreach kind {0 1} count [list $first $second] {
            if {$count == 0} continue
            dict set root_steps $kind [insert_delays $kind $count $where $x $y $prefix spine_mean]
            lset cells $kind [expr {[lindex $cells $kind] + $count}]
        }
    }
    set means [spine_mean]
    set latest [latest_partitions]
    foreach corner $balance_corners {
        puts [format "core_clk root delay (%s): %d + %d cells, spine %.1f ps, latest partition %.1f ps" $corner \
                     {*}$cells [dict get $means $corner] [dict get $latest $corner]]
    }
}

proc axi_mean {} {
    global balance_corners
    set means {}
    foreach corner $balance_corners { dict set means $corner [mean_clock_arrival axi_clk $corner] }
    return $means
}

# Delays axi_clk at its port until its registers' mean meets the core
# tree's at every corner, by the same two flavours, in up to four rounds,
# each with the steps that the last one measured.
set axi_steps {0 {slow 32.4 fast 16.7} 1 {slow 27.0 fast 17.0}}

proc balance_axi {x y prefix} {
    global balance_corners axi_steps
    set where {-net [[[ord::get_db_block] findBTerm axi_clk] getNet] getName]}
    set cells {0 0}
    for {set round 0} {$round < 4} {incr round} {
        set core_means [spine_mean]
        set axi_means  [axi_mean]
        set shortfall {}
        foreach corner $balance_corners {
            dict set shortfall $corner [expr {[dict get $core_means $corner] - [dict get $axi_means $corner]}]
        }
        lassign [delay_mix $shortfall $axi_steps [tolerances $core_means]] first second
        if {$first + $second == 0} break
        foreach kind {0 1} count [list $first $second] {
            if {$count == 0} continue
            dict set axi_steps $kind [insert_delays $kind $count $where $x $y $prefix axi_mean]
            lset cells $kind [expr {[lindex $cells $kind] + $count}]
        }
    }
    set core_means [spine_mean]
    set axi_means  [axi_mean]
    foreach corner $balance_corners {
        puts [format "axi_clk root delay (%s): %d + %d cells, core %.1f ps, axi %.1f ps" $corner \
                     {*}$cells [dict get $core_means $corner] [dict get $axi_means $corner]]
    }
}
