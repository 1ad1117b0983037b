# ==========================================================================
# detail_route.tcl  Detailed route of the top
# ==========================================================================

source flow/cluster/settings.tcl
source flow/cluster/corners.tcl
set ::clock_tree_built 1
open_stage 8_groute

set block [ord::get_db_block]
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer -clock $clock_layers
set_thread_count $::env(ROUTE_CORES)

detailed_route -bottom_routing_layer $bottom_routing_layer \
               -top_routing_layer $top_routing_layer \
               -droute_time_limit $route_time_limit_s \
               -output_drc $reports_dir/route_drc.rpt \
               -verbose 1

# Faults that the route leaves go to the route ECO stage.
save_stage 9_route
