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

# --------------------------------------------------------------------------
# Slew
# --------------------------------------------------------------------------
# On extracted wires a long net can still exceed the slew limit that the
# global routes met with 20% in hand (a BUFx3 into a bank's write data pin
# 76 um away read 0.340 ns against 0.32 at sign-off). Design repair runs
# once more on the extracted wires, with a small margin, and its changes
# are routed in increments. The router's report of that route then starts
# the rounds below.
set report $reports_dir/route_drc.rpt
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
with_output_to_variable slews { report_check_types -max_slew -violators -digits 1 }
set over [regexp -all -line {\(VIOLATED\)$} $slews]
puts "route ECO: $over pins over the slew limit on extracted wires"
if {$over > 0} {
    puts $slews
    global_route -start_incremental
    repair_design -slew_margin $eco_slew_margin_pct
    detailed_placement
    global_route -end_incremental
    set report $reports_dir/route_eco_slew.rpt
    detailed_route -output_drc $report \
                   -bottom_routing_layer $bottom_routing_layer \
                   -top_routing_layer $top_routing_layer \
                   -droute_time_limit $route_time_limit_s \
                   -verbose 1
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
    with_output_to_variable slews { report_check_types -max_slew -violators -digits 1 }
    puts "route ECO: [regexp -all -line {\(VIOLATED\)$} $slews] pins over the slew limit after repair"
}

# --------------------------------------------------------------------------
# Router faults
# --------------------------------------------------------------------------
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
