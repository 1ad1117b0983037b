# ==========================================================================
# detail_route.tcl  Detailed route of the partition
# ==========================================================================

source flow/regfile/settings.tcl
source flow/regfile/corners.tcl
set ::clock_tree_built 1
open_stage 8_groute

# The router alone may take more threads than the other stages.
set_thread_count $::env(ROUTE_CORES)

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $reports_dir/route_drc.rpt \
               -bottom_routing_layer $bottom_routing_layer \
               -top_routing_layer $top_routing_layer \
               -droute_time_limit $route_time_limit_s \
               -verbose 1

save_stage 9_route
