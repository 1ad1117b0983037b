# ==========================================================================
# detail_route.tcl  Detailed route to zero violations
# ==========================================================================

source flow/cluster/settings.tcl
source flow/cluster/corners.tcl
set ::clock_tree_built 1
open_stage 8_groute

set block [ord::get_db_block]
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer -clock $clock_layers
set_thread_count $::env(ROUTE_CORES)

proc route_violations {file} {
    detailed_route -check_only -output_drc $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    regexp -all -line {^\s*violation type} $text
}

detailed_route -bottom_routing_layer $bottom_routing_layer \
               -top_routing_layer $top_routing_layer \
               -droute_time_limit $route_time_limit_s \
               -output_drc $reports_dir/route_drc.rpt \
               -verbose 1
lassign [route_violations $reports_dir/route_drc_check.rpt] violations

# A route that ends with violations stops the flow here.
set wiring_faults [check_wiring]
puts "route: $violations violations, $wiring_faults wiring faults"
if {$violations > 0 || $wiring_faults > 0} {
    write_db  $results_dir/9_route_failed.odb
    write_def $results_dir/9_route_failed.def
    error "route ends with $violations violations and $wiring_faults wiring faults"
}
save_stage 9_route
