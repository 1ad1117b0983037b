# ==========================================================================
# route_eco.tcl  Slew repair and reroute of the routed top
# ==========================================================================
# The global route stage repairs slew before hold, so a hold delay cell
# that the hold repair puts at the far end of a long net is first timed on
# extracted wires here: an HB1xp67 driving 77.6 um to the hold cell before
# u_spine.g_bus[3].u_bus.partition_ready read 0.240 ns at SS against the
# 0.227 ns limit at sign-off. The stage therefore extracts the routed top
# first and, where a slew or capacitance limit fails, repairs the design
# on the extracted wires, legalizes and routes the changes.
#
# The detailed route of the top can also end with a few dozen faults along
# the eastern attribute-buffer macros' pin edge and at the partitions'
# inner pins. Each round takes the signal nets that the router's check and
# the wiring check name, removes their wires, routes them again globally
# and in detail, and checks again. A fault or a slew or capacitance
# violator left after the last round stops the flow.

source flow/cluster/settings.tcl
source flow/cluster/corners.tcl
set ::clock_tree_built 1
open_stage 9_route

if {![info exists ::env(ROUTE_CHECKS)]} { error "ROUTE_CHECKS is not set" }
source $::env(ROUTE_CHECKS)

set block [ord::get_db_block]
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer -clock $clock_layers
set_thread_count $::env(ROUTE_CORES)

# The signal nets of the pins within 1 um of a fault, so
# that a fault between two pins' escapes is routed again with its
# neighbours. Alone, the two nets at a fault on the eastern attribute
# buffer's pin edge took the same tracks again in every round.
set route_eco_margin_um 1.0

proc neighbour_nets {text} {
    global block route_eco_margin_um
    set dbu [$block getDbUnitsPerMicron]
    set margin [expr {round($route_eco_margin_um * $dbu)}]
    set names {}
    foreach {- x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
        set box [list [expr {round($x1 * $dbu) - $margin}] [expr {round($y1 * $dbu) - $margin}] \
                      [expr {round($x2 * $dbu) + $margin}] [expr {round($y2 * $dbu) + $margin}]]
        foreach inst [$block getInsts] {
            set ibox [$inst getBBox]
            if {[$ibox xMax] < [lindex $box 0] || [$ibox xMin] > [lindex $box 2] ||
                [$ibox yMax] < [lindex $box 1] || [$ibox yMin] > [lindex $box 3]} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL"} continue
                set pbox [$iterm getBBox]
                if {[$pbox xMax] < [lindex $box 0] || [$pbox xMin] > [lindex $box 2] ||
                    [$pbox yMax] < [lindex $box 1] || [$pbox yMin] > [lindex $box 3]} continue
                lappend names [$net getName]
            }
        }
    }
    return $names
}

proc checked_nets {report} {
    global block
    detailed_route -check_only -output_drc $report
    set channel [open $report]
    set text [read $channel]
    close $channel
    set names [lmap {- name} [regexp -all -inline {net:(\S+)} $text] { set name }]
    lappend names {*}[neighbour_nets $text]
    set violations [regexp -all -line {^\s*violation type} $text]
    set nets {}
    foreach name [concat $names [wiring_fault_nets]] {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "the router's check names net $name, which the layout lacks" }
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        if {$net ni $nets} { lappend nets $net }
    }
    puts "route check: $violations violations, [llength $nets] signal nets at faults and beside them"
    return $nets
}

# --------------------------------------------------------------------------
# Slew and capacitance on extracted wires
# --------------------------------------------------------------------------
# Percent of each slew limit kept in hand by the design repair, since the
# flow's extraction and sign-off's differ by a few ps.
set eco_slew_margin_pct 5

proc extract {} {
    global platform_dir
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
}

proc violators {kind} {
    with_output_to_variable text { report_check_types -$kind -violators -digits 1 }
    return [regexp -all -line {\(VIOLATED\)$} $text]
}

proc electrical {label} {
    extract
    set slew [violators max_slew]
    set cap  [violators max_capacitance]
    puts [format "route ECO %s: setup %+.1f ps (slow), hold %+.1f ps (fast), %d slew and %d capacitance violators on extracted wires" \
              $label [worst_slack -max -corner slow] [worst_slack -min -corner fast] $slew $cap]
    return [expr {$slew + $cap}]
}

if {[electrical "before the first round"]} {
    puts "route ECO: design repair of slew and capacitance on extracted wires"
    report_check_types -max_slew -max_capacitance -violators -digits 1
    global_route -start_incremental
    repair_design -slew_margin $eco_slew_margin_pct
    detailed_placement
    global_route -end_incremental
    detailed_route -bottom_routing_layer $bottom_routing_layer \
                   -top_routing_layer $top_routing_layer \
                   -droute_time_limit $route_time_limit_s \
                   -output_drc $reports_dir/route_eco_design.drc \
                   -verbose 1
}

# --------------------------------------------------------------------------
# Router faults
# --------------------------------------------------------------------------
set nets [checked_nets $reports_dir/route_eco_0.rpt]
for {set round 1} {$round <= $route_eco_rounds && [llength $nets]} {incr round} {
    puts "route ECO round $round: [llength $nets] nets"
    global_route -start_incremental
    foreach net $nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $bottom_routing_layer \
                   -top_routing_layer $top_routing_layer \
                   -droute_time_limit $route_time_limit_s \
                   -output_drc $reports_dir/route_eco_$round.drc \
                   -verbose 1
    set nets [checked_nets $reports_dir/route_eco_$round.rpt]
}
check_placement -verbose
set left [electrical "after the last round"]
if {[llength $nets] || $left} {
    write_db  $results_dir/9_eco_failed.odb
    write_def $results_dir/9_eco_failed.def
    report_check_types -max_slew -max_capacitance -violators -digits 1
    error "the route ECO stage leaves [llength $nets] nets at faults and $left slew or capacitance violators"
}
save_stage 9_eco
