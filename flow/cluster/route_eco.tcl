# ==========================================================================
# route_eco.tcl  Reroute of the top's nets left faulty by the router
# ==========================================================================
# The detailed route of the top can end with a few dozen faults along the
# eastern attribute-buffer macros' pin edge and at the partitions' inner
# pins. Each round takes the signal nets that the router's check and the
# wiring check name, removes their wires, routes them again globally and
# in detail, and checks again. A fault left after the last round stops
# the flow.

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
if {[llength $nets]} {
    write_db  $results_dir/9_eco_failed.odb
    write_def $results_dir/9_eco_failed.def
    error "the route ECO stage leaves [llength $nets] nets at faults"
}
save_stage 9_eco
