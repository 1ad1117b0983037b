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

set partition_insertion [view_insertion \
    $::env(PARTITION_VIEWS)/hwd_regfile_[string tolower [dict get $timing_corners $balance_corner]].lib \
    $partition_clock_pin]
puts [format "partition insertion from the %s view: %.1f ps" $balance_corner $partition_insertion]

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
# south edge, a wire up the spine and a driver beside the pin. The pin's
# arrival plus the view's insertion is then brought to the lead before the
# spine registers' mean, by delay buffers at the root of the register tree
# or at the foot of the branch, whichever is early.
proc partition_arrival {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    with_output_to_variable text [list report_arrival -scene $::balance_corner -digits 3 $pin]
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no core_clk arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

proc place_cell {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set port_net [[$block findBTerm core_clk] getNet]
lassign [center [$block findBTerm core_clk]] port_x port_y
set die [$block getDieArea]
set feet {}
foreach iterm $partition_pins {
    set name [[$iterm getInst] getName]
    lassign [center $iterm] x y
    set inward [expr {2 * $x < [$die xMin] + [$die xMax] ? 1 : -1}]

    set foot [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] ${name}_clock_foot]
    set trunk [odb::dbNet_create $block ${name}_clock_trunk]
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster $partition_clock_buffer] ${name}_clock_driver]
    set net [odb::dbNet_create $block ${name}_clock]
    foreach new_net [list $trunk $net] { $new_net setSigType CLOCK }
    [$foot findITerm A] connect $port_net
    [$foot findITerm Y] connect $trunk
    [$driver findITerm A] connect $trunk
    [$driver findITerm Y] connect $net
    $iterm connect $net
    place_cell $foot [expr {$port_x + $inward * 3 * $dbu}] [expr {$port_y + 3 * $dbu}]
    place_cell $driver [expr {$x + $inward * 2 * $dbu}] $y
    lappend feet $foot
}
detailed_placement
estimate_parasitics -placement

# The register tree is delayed at its root until the latest partition,
# with the lead, comes no later than the spine registers' mean.
set tree_root [get_pins -of_objects [get_nets core_clk] -filter "direction == input"]
set tree_root [lindex [lsearch -all -inline -not -glob [lmap pin $tree_root { get_full_name $pin }] u_regfile*_clock_foot/*] 0]
for {set stage 0} {1} {incr stage} {
    set latest [tcl::mathfunc::max {*}[lmap iterm $partition_pins { partition_arrival $iterm }]]
    set spine_latency [mean_clock_arrival core_clk $balance_corner]
    set needed [expr {$latest + $partition_insertion + $partition_clock_lead}]
    puts [format "core_clk root delay %2d: spine %.1f ps, latest partition %.1f ps" $stage $spine_latency \
                 [expr {$latest + $partition_insertion}]]
    if {$spine_latency >= $needed - $clock_delay_tolerance} break
    if {$stage >= $clock_delay_limit} {
        error [format "spine registers still %.1f ps early after %d buffers" [expr {$needed - $spine_latency}] $stage]
    }
    insert_buffer -load_pins [get_pins $tree_root] -buffer_cell $clock_delay_cell \
                  -location [list [expr {double($port_x) / $dbu}] [expr {4.0 + $stage}]] \
                  -buffer_name core_clk_delay_$stage -net_name core_clk_delay_$stage
    detailed_placement
    estimate_parasitics -placement
}

# Then each partition's branch is delayed at its foot to the same target.
set target [expr {$spine_latency - $partition_clock_lead}]
foreach iterm $partition_pins foot $feet {
    set name [[$iterm getInst] getName]
    for {set stage 0} {1} {incr stage} {
        set total [expr {[partition_arrival $iterm] + $partition_insertion}]
        if {$total >= $target - $clock_delay_tolerance} break
        if {$stage >= $clock_delay_limit} {
            error [format "%s still %.1f ps ahead after %d delay buffers" $name [expr {$target - $total}] $stage]
        }
        lassign [center $foot] foot_x foot_y
        insert_buffer -net [[$foot findITerm Y] getNet] -buffer_cell $clock_delay_cell \
                      -location [list [expr {double($foot_x) / $dbu}] [expr {double($foot_y) / $dbu + 1.0 + $stage}]] \
                      -buffer_name ${name}_clock_delay_$stage -net_name ${name}_clock_delay_$stage
        detailed_placement
        estimate_parasitics -placement
    }
    puts [format "%s/%s: %d delay buffers, %.1f ps against a target of %.1f ps" $name \
                 [[$iterm getMTerm] getName] $stage $total $target]
}

# --------------------------------------------------------------------------
# axi_clk root delay
# --------------------------------------------------------------------------
# AXI and core registers exchange data every cycle, so axi_clk's registers
# are clocked with the core tree's mean latency.
for {set stage 0} {1} {incr stage} {
    set core_latency [mean_clock_arrival core_clk $balance_corner]
    set axi_latency  [mean_clock_arrival axi_clk $balance_corner]
    set gap [expr {$core_latency - $axi_latency}]
    puts [format "axi_clk root delay %2d: core %.1f ps, axi %.1f ps" $stage $core_latency $axi_latency]
    if {$gap < $clock_delay_tolerance} break
    if {$stage >= $clock_delay_limit} {
        error [format "axi_clk still %.1f ps ahead of core_clk after %d buffers" $gap $stage]
    }
    set root [[$block findBTerm axi_clk] getNet]
    set port_box [[$block findBTerm axi_clk] getBBox]
    insert_buffer -net [$root getName] -buffer_cell $clock_delay_cell \
                  -location [list [expr {double([$port_box xMin]) / $dbu}] [expr {2.0 + $stage * 1.0}]] \
                  -buffer_name axi_clk_delay_$stage -net_name axi_clk_delay_$stage
    detailed_placement
    estimate_parasitics -placement
}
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

# The port budgets count from the mean register arrival, so the SDC is
# read again once the trees stand and before any repair.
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

# Balance of the partitions against the spine registers: arrival at each
# partition clock pin plus the view's insertion.
set spine_latency [mean_clock_arrival core_clk $balance_corner]
set report [open $reports_dir/cts_partitions.rpt w]
puts $report [format "%-12s %10s %10s %10s %10s" partition pin_ps insertion total_ps offset_ps]
foreach iterm $partition_pins {
    set arrival [partition_arrival $iterm]
    set total [expr {$arrival + $partition_insertion}]
    puts $report [format "%-12s %10.1f %10.1f %10.1f %10.1f" [[$iterm getInst] getName] $arrival \
                         $partition_insertion $total [expr {$total - $spine_latency}]]
}
puts $report [format "%-12s %10.1f" "spine mean" $spine_latency]
close $report
puts [exec cat $reports_dir/cts_partitions.rpt]

save_stage 7_cts
