# ==========================================================================
# cts.tcl  Clock tree, timing repair and legal placement
# ==========================================================================

source flow/regfile/settings.tcl
source flow/regfile/corners.tcl
open_stage 6_detail

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------
clock_tree_synthesis -root_buf $clock_root_buffer \
                     -buf_list $clock_buffers \
                     -max_skew $clock_skew_ps \
                     -useful_skew 0 \
                     -max_sink_slew $clock_sink_slew_ps

# Bank macros are clocked early, from a net a few levels up the tree, so
# that their 50 ps of input hold is met by the clock instead of by about
# 1,700 hold buffers, which crowded the pin channels and overflowed global
# routing there. Each macro gets a buffer of its own beside its clock pin,
# and the leaf buffers left without loads are removed.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set macro_buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
    set pin [$inst findITerm clk]
    set leaf_net [$pin getNet]
    set tap_net $leaf_net
    for {set level 0} {$level < $macro_clock_levels} {incr level} {
        set driver [[$tap_net getFirstOutput] getInst]
        if {![string match BUF* [[$driver getMaster] getName]]} break
        # The walk stays below the port's net, which no cell drives: a
        # shallower branch of the tree gives fewer levels.
        set upper [[$driver findITerm A] getNet]
        if {[$upper getFirstOutput] eq "NULL"} break
        set tap_net $upper
    }
    $pin disconnect
    set name [$inst getName]_clock
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $macro_buffer_master ${name}_buffer]
    [$buffer findITerm A] connect $tap_net
    [$buffer findITerm Y] connect $net
    $pin connect $net

    # The legalizer keeps new cells out of the pin channels, so the buffer
    # is put on a free site of the channel row nearest the pin.
    set pin_box [$pin getBBox]
    set inward [expr {[$pin_box xMin] >= [[$inst getBBox] xMax] - $dbu ? 1 : -1}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set row ""
    set row_distance 0
    foreach candidate [$block getRows] {
        set box [$candidate getBBox]
        set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
        if {[$box xMin] <= [$pin_box xMin] + $inward * 3 * $dbu &&
            [$pin_box xMin] + $inward * 3 * $dbu < [$box xMax] &&
            ($row eq "" || $distance < $row_distance)} {
            set row $candidate
            set row_distance $distance
        }
    }
    if {$row eq ""} {
        error "no row in the pin channel beside [$inst getName]/clk"
    }
    set row_box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set width [[$buffer getMaster] getWidth]
    set taken {}
    foreach other [$block getInsts] {
        set box [$other getBBox]
        if {$other ne $buffer && [$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin] &&
            [$box xMax] > [$row_box xMin] && [$box xMin] < [$row_box xMax]} {
            lappend taken [list [$box xMin] [$box xMax]]
        }
    }
    set x [expr {$inward > 0 ? [$row_box xMin] : [$row_box xMax] - $width}]
    set x [expr {[$row_box xMin] + ($x - [$row_box xMin]) / $site_width * $site_width}]
    set placed 0
    while {$x >= [$row_box xMin] && $x + $width <= [$row_box xMax]} {
        set free 1
        foreach span $taken {
            if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} { set free 0 }
        }
        if {$free} {
            set placed 1
            break
        }
        incr x [expr {$inward * $site_width}]
    }
    if {!$placed} {
        error "no free site in the pin channel beside [$inst getName]/clk"
    }
    $buffer setOrient [$row getOrient]
    $buffer setLocation $x [$row_box yMin]
    $buffer setPlacementStatus FIRM

    # Leaf buffers that now drive nothing. A net that the port drives has no
    # output pin of a cell, and stays.
    while {$leaf_net ne $tap_net && [llength [$leaf_net getITerms]] == 1} {
        if {[$leaf_net getFirstOutput] eq "NULL"} break
        set driver [[$leaf_net getFirstOutput] getInst]
        set upper [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $leaf_net
        set leaf_net $upper
    }
}

# The channel blockages served global placement. Made soft, they let the
# macro buffers stand in the channels.
foreach blockage [$block getBlockages] {
    $blockage setSoft
}
detailed_placement
global_connect

# --------------------------------------------------------------------------
# Scan order
# --------------------------------------------------------------------------
source flow/regfile/scan_order.tcl
set report [open $reports_dir/scan_order.rpt w]
puts $report [format "%-6s %8s %16s %16s  %-40s %s" chain length "leaf changes" "after reorder" first last]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lassign [reorder_chain $block $chain] length before after first last
    puts $report [format "%-6d %8d %16d %16d  %-40s %s" $chain $length $before $after $first $last]
}
close $report

# The port budgets count from the register nearest the mean arrival. It is
# picked once, here, on the built tree with estimated wires, and written to
# the reference file that every later session reads
# (sdc/hwd_clock_reference.tcl). The SDC is then read again, before any
# repair.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_clock_reference $results_dir/clock_reference.tcl core_clk flow/regfile/cts.tcl
prepare_timing
estimate_parasitics -placement
report_clock_skew -digits 1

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
# Scan enable tree
# --------------------------------------------------------------------------
# Every scan flop's SE pin is reached from scan_en through buffers and
# inverters, and no
# net of that tree drives more than the fanout limit.
set block [ord::get_db_block]
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops }
}
set pending [list [[$block findBTerm scan_en] getNet]]
set reached 0
set widest  0
set levels  0
while {[llength $pending]} {
    set next {}
    foreach net $pending {
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
                lappend next [[$inst findITerm Y] getNet]
            } elseif {[string match SDF* [[$inst getMaster] getName]] &&
                      [[$iterm getMTerm] getName] eq "SE"} {
                incr reached
            }
        }
        set widest [expr {max($widest, $loads)}]
    }
    set pending $next
    incr levels
}
set report [open $reports_dir/scan_enable_tree.rpt w]
puts $report [format "%-24s %8d" "scan flops" $scan_flops]
puts $report [format "%-24s %8d" "SE pins reached" $reached]
puts $report [format "%-24s %8d" "tree levels" $levels]
puts $report [format "%-24s %8d" "largest fanout" $widest]
close $report
if {$reached != $scan_flops || $widest > $scan_fanout_limit} {
    error "scan_en reaches $reached of $scan_flops SE pins with a largest fanout of $widest"
}

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------
estimate_parasitics -placement
report_stage cts

save_stage 7_cts
