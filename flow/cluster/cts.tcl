# ==========================================================================
# cts.tcl  Clock trees, timing repair and legal placement
# ==========================================================================

source flow/cluster/settings.tcl
source flow/cluster/corners.tcl
open_stage 6_detail

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set partition_insertion {}
foreach corner $balance_corners {
    dict set partition_insertion $corner [view_insertion \
        $::env(PARTITION_VIEWS)/hwd_regfile_[string tolower [dict get $timing_corners $corner]].lib \
        $partition_clock_pin]
    puts [format "partition insertion from the %s view: %.1f ps" $corner [dict get $partition_insertion $corner]]
}

# --------------------------------------------------------------------------
# Attribute-buffer clock pins
# --------------------------------------------------------------------------
# Taken off the clock before the tree is built, because the builder puts
# macros on a tree of their own that reached them well before the
# registers, and the macros' input hold then took a buffer chain a pin.
set macro_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $buffer_master} continue
    foreach name $macro_clock_pins {
        set iterm [$inst findITerm $name]
        if {[[$iterm getNet] getName] ne "core_clk"} {
            error "[$inst getName]/$name is clocked by [[$iterm getNet] getName], not core_clk"
        }
        $iterm disconnect
        lappend macro_pins $iterm
    }
}

# The partition clock pins are taken off too. With no tree inside, a
# partition pin loads the net with several hundred fF, and the builder
# balanced the whole tree to its slow edge.
set partition_pins {}
foreach index {0 1 2 3} {
    set iterm [[$block findInst u_regfile$index] findITerm $partition_clock_pin]
    if {[[$iterm getNet] getName] ne "core_clk"} {
        error "u_regfile$index/$partition_clock_pin is clocked by [[$iterm getNet] getName], not core_clk"
    }
    $iterm disconnect
    lappend partition_pins $iterm
}

# --------------------------------------------------------------------------
# Trees
# --------------------------------------------------------------------------
clock_tree_synthesis -root_buf $clock_root_buffer \
                     -buf_list $clock_buffers \
                     -max_skew $clock_skew_ps \
                     -useful_skew 0 \
                     -max_sink_slew $clock_sink_slew_ps

# The leaf nets of a clock that reach flops through buffers alone.
proc leaf_nets {port} {
    global block
    set leaves {}
    set pending [list [[$block findBTerm $port] getNet]]
    while {[llength $pending]} {
        set next {}
        foreach net $pending {
            set flops 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
                set master [[$iterm getInst] getMaster]
                if {[regexp {^(BUF|INV)} [$master getName]] && [[$iterm getMTerm] getName] eq "A"} {
                    lappend next [[[$iterm getInst] findITerm Y] getNet]
                } elseif {[string match *DF* [$master getName]]} {
                    incr flops
                }
            }
            if {$flops > 0} { lappend leaves $net }
        }
        set pending $next
    }
    return $leaves
}

set leaves {}
foreach net [leaf_nets core_clk] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    lappend leaves [list {*}[center $driver] $driver]
}
if {![llength $leaves]} { error "core_clk has no buffered leaf net" }

# The nets from the leaf buffer nearest to a pin up to the root, leaf first.
proc tap_nets {iterm} {
    global leaves
    lassign [center $iterm] x y
    set best ""
    foreach leaf $leaves {
        lassign $leaf lx ly driver
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    set nets [list [$best getNet]]
    while {1} {
        set upper [[[[lindex $nets end] getFirstOutput] getInst] findITerm A]
        if {$upper eq "NULL" || [$upper getNet] eq "NULL" || [[$upper getNet] getFirstOutput] eq "NULL"} break
        lappend nets [$upper getNet]
    }
    return $nets
}

# Each macro gets a buffer of its own beside its clock pins, fed from the
# net that drives the leaf buffer nearest to it. A macro clock pin loads
# 25 fF, and eight of them on one tree net slowed it by 500 ps.
set macro_buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
foreach {read_pin write_pin} $macro_pins {
    set inst [$read_pin getInst]
    set nets [tap_nets $read_pin]
    set tap_net [lindex $nets [expr {min($macro_clock_levels, [llength $nets] - 1)}]]
    set net [odb::dbNet_create $block [$inst getName]_clock]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $macro_buffer_master [$inst getName]_clock_buffer]
    [$buffer findITerm A] connect $tap_net
    [$buffer findITerm Y] connect $net
    $read_pin connect $net
    $write_pin connect $net
    lassign [center $read_pin] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "[$inst getName] clocked from [$tap_net getName]"
}
detailed_placement

# The reference clock has few registers, and the builder may leave them on
# the port's own net, which sign-off fails. They get one buffer near the
# sensor then.
set sensor_net [[$block findBTerm sns_ref_clk] getNet]
set direct 0
foreach iterm [$sensor_net getITerms] {
    if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} { incr direct }
}
if {$direct > 1} {
    set sensor_box [[$block findInst u_sensor] getBBox]
    insert_buffer -net sns_ref_clk -buffer_cell $sensor_clock_buffer \
                  -location [list [expr {double([$sensor_box xMin]) / $dbu}] \
                                  [expr {double([$sensor_box yMin]) / $dbu - 6.0}]] \
                  -buffer_name sns_ref_clk_root -net_name sns_ref_clk_tree
    puts "sns_ref_clk: $direct loads on the port net, buffered near the sensor"
}

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Partition clock pins
# --------------------------------------------------------------------------
# Each partition gets a branch of its own from the port: a buffer at the
# south edge, a trunk up the spine repeated by the spine tree's own
# buffers, and a driver beside the pin. Built of cells alone, a branch
# slows from the fast to the slow corner as the spine's tree does; an
# unrepeated trunk of 235 um into u_regfile1 did not, and came 75 ps ahead
# of the spine's mean at the slow corner while balanced at the fast one.
# The pin's arrival plus the view's insertion is then brought to the
# clock lead before the spine registers' mean at every balance corner, by delay
# buffers at the root of the register tree or at the foot of the branch,
# whichever is early.
proc place_cell {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set port_net [[$block findBTerm core_clk] getNet]
lassign [center [$block findBTerm core_clk]] port_x port_y
set die [$block getDieArea]
set repeat_dbu [expr {round($partition_clock_repeat_um * $dbu)}]
set feet {}
foreach iterm $partition_pins {
    set name [[$iterm getInst] getName]
    lassign [center $iterm] x y
    set inward [expr {2 * $x < [$die xMin] + [$die xMax] ? 1 : -1}]

    set foot [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] ${name}_clock_foot]
    [$foot findITerm A] connect $port_net
    set foot_x [expr {$port_x + $inward * 3 * $dbu}]
    set foot_y [expr {$port_y + 3 * $dbu}]
    place_cell $foot $foot_x $foot_y
    set driver_x [expr {$x + $inward * 2 * $dbu}]

    # Repeaters at equal steps along the trunk's path: up the spine from
    # the foot, then across to the driver.
    set rise [expr {abs($y - $foot_y)}]
    set run  [expr {abs($driver_x - $foot_x)}]
    set length [expr {$rise + $run}]
    set repeaters [expr {max(0, int(ceil(double($length) / $repeat_dbu)) - 1)}]
    set upstream $foot
    set trunk_index 0
    for {set index 1} {$index <= $repeaters} {incr index} {
        set along [expr {$length * $index / ($repeaters + 1)}]
        if {$along <= $rise} {
            set rx $foot_x
            set ry [expr {$foot_y + ($y > $foot_y ? $along : -$along)}]
        } else {
            set rx [expr {$foot_x + ($driver_x > $foot_x ? 1 : -1) * ($along - $rise)}]
            set ry $y
        }
        set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $partition_clock_repeater] \
                          ${name}_clock_repeater_$index]
        set net [odb::dbNet_create $block ${name}_clock_trunk_$trunk_index]
        $net setSigType CLOCK
        [$upstream findITerm Y] connect $net
        [$repeater findITerm A] connect $net
        place_cell $repeater $rx $ry
        set upstream $repeater
        incr trunk_index
    }
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster $partition_clock_buffer] ${name}_clock_driver]
    set trunk [odb::dbNet_create $block ${name}_clock_trunk_$trunk_index]
    set net [odb::dbNet_create $block ${name}_clock]
    foreach new_net [list $trunk $net] { $new_net setSigType CLOCK }
    [$upstream findITerm Y] connect $trunk
    [$driver findITerm A] connect $trunk
    [$driver findITerm Y] connect $net
    $iterm connect $net
    place_cell $driver $driver_x $y
    puts [format "%s: trunk of %.1f um with %d repeaters" $name [expr {double($length) / $dbu}] $repeaters]
    lappend feet $foot
}
detailed_placement
estimate_parasitics -placement

set balance_parasitics {-placement}
source flow/cluster/clock_balance.tcl

# The register tree is delayed at its root until the latest partition,
# with the clock lead, meets the spine registers' mean at every corner.
set tree_root [get_pins -of_objects [get_nets core_clk] -filter "direction == input"]
set tree_root [lindex [lsearch -all -inline -not -glob [lmap pin $tree_root { get_full_name $pin }] u_regfile*_clock_foot/*] 0]
set root_where {-load_pins [get_pins $tree_root]}
balance_root $root_where $port_x [expr {4 * $dbu}] core_clk_delay

# Then each branch is delayed at its foot by the mix that brings it to
# the target at both corners.
foreach iterm $partition_pins foot $feet {
    balance_branch $iterm $foot [[$iterm getInst] getName]_clock_delay
}

# --------------------------------------------------------------------------
# axi_clk root delay
# --------------------------------------------------------------------------
# AXI and core registers exchange data every cycle, so axi_clk's registers
# are clocked with the core tree's mean latency at every balance corner.
set axi_port_box [[$block findBTerm axi_clk] getBBox]
balance_axi [$axi_port_box xMin] [expr {2 * $dbu}] axi_clk_delay
detailed_placement
global_connect

# Repair must leave the hand-built branches and delays as they are.
foreach inst [$block getInsts] {
    if {[regexp {^(u_regfile\d_clock_|core_clk_delay_|axi_clk_delay_)} [$inst getName]]} {
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { [$iterm getNet] setDoNotTouch 1 }
        }
    }
}

# The port budgets count from the register nearest the mean arrival of
# each clock. It is picked once, here, on the built trees with estimated
# wires, and written to the reference file that every later session reads
# (sdc/hwd_clock_reference.tcl). The SDC is then read again, before any
# repair.
estimate_parasitics -placement
write_clock_reference $results_dir/clock_reference.tcl {core_clk axi_clk sns_ref_clk} flow/cluster/cts.tcl
prepare_timing
estimate_parasitics -placement
report_clock_skew -digits 1
report_stage cts_before

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------
repair_timing -setup -setup_margin $setup_margin_ps
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_pct
set_dont_use $hold_delay_cells
detailed_placement
global_connect
check_placement -verbose

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------
prepare_timing
estimate_parasitics -placement
report_stage cts

# Balance of the partitions against the spine registers at each balance
# corner: arrival at each partition clock pin plus the view's insertion.
set report [open $reports_dir/cts_partitions.rpt w]
puts $report [format "%-12s %-6s %10s %10s %10s %10s" partition corner pin_ps insertion total_ps offset_ps]
foreach corner $balance_corners {
    set spine_latency [mean_clock_arrival core_clk $corner]
    set insertion [dict get $partition_insertion $corner]
    foreach iterm $partition_pins {
        set arrival [partition_arrival $iterm $corner]
        set total [expr {$arrival + $insertion}]
        puts $report [format "%-12s %-6s %10.1f %10.1f %10.1f %10.1f" [[$iterm getInst] getName] $corner \
                             $arrival $insertion $total [expr {$total - $spine_latency}]]
    }
    puts $report [format "%-12s %-6s %10.1f" "spine mean" $corner $spine_latency]
}
close $report
puts [exec cat $reports_dir/cts_partitions.rpt]

save_stage 7_cts
