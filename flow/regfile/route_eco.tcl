# ==========================================================================
# route_eco.tcl  Reroute of the nets that the detailed route left faulty
# ==========================================================================
# The detailed route of the partition ends with a few dozen faults at the
# mouths of the west pair's pin channel. Each round takes the signal nets
# that the router's report names, removes their wires, routes them again
# globally and in detail, and reads the new report.

source flow/regfile/settings.tcl
source flow/regfile/corners.tcl
set ::clock_tree_built 1
open_stage 9_route

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $::env(ROUTE_CORES)

proc faulty_nets {report} {
    global block
    if {![file readable $report]} { error "no router report $report" }
    set channel [open $report]
    set text [read $channel]
    close $channel
    set nets {}
    foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "the router report names net $name, which the layout lacks" }
        if {[$net getSigType] in {POWER GROUND}} continue
        if {$net ni $nets} { lappend nets $net }
    }
    return $nets
}

set report $reports_dir/route_drc.rpt
set route_eco_rounds 4
for {set round 1} {$round <= $route_eco_rounds} {incr round} {
    set nets [faulty_nets $report]
    puts "route ECO round $round: [llength $nets] nets with router faults"
    if {![llength $nets]} break
    global_route -start_incremental
    foreach net $nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    set report $reports_dir/route_eco_$round.rpt
    detailed_route -output_drc $report \
                   -bottom_routing_layer $bottom_routing_layer \
                   -top_routing_layer $top_routing_layer \
                   -droute_time_limit $route_time_limit_s \
                   -verbose 1
}
set left [llength [faulty_nets $report]]
puts "route ECO: $left nets with router faults after [expr {$round - 1}] rounds"

save_stage 9_eco
