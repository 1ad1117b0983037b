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

proc checked_nets {report} {
    global block
    detailed_route -check_only -output_drc $report
    set channel [open $report]
    set text [read $channel]
    close $channel
    set names [lmap {- name} [regexp -all -inline {net:(\S+)} $text] { set name }]
    set violations [regexp -all -line {^\s*violation type} $text]
    set nets {}
    foreach name [concat $names [wiring_fault_nets]] {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "the router's check names net $name, which the layout lacks" }
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        if {$net ni $nets} { lappend nets $net }
    }
    puts "route check: $violations violations, [llength $nets] signal nets at faults"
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
