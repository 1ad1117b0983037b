# ==========================================================================
# global_route.tcl  Global route and repair on its wires
# ==========================================================================

source flow/regfile/settings.tcl
source flow/regfile/corners.tcl
set ::clock_tree_built 1
open_stage 7_cts

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -verbose -congestion_iterations $route_iterations \
             -congestion_report_file $reports_dir/route_congestion.rpt

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------
estimate_parasitics -global_routing
report_stage groute_before

# Sign-off's extraction read slews up to 21% above the global routes'
# estimate (0.388 ns against 0.32 on a 70 um wire at SS), so the design
# rules keep 20% of each slew limit in hand.
set slew_margin_pct 20

global_route -start_incremental
repair_design -slew_margin $slew_margin_pct
repair_timing -setup -setup_margin $setup_margin_ps
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_pct
set_dont_use $hold_delay_cells

# Delay cells are weak, and some of them drove long wires past the slew
# limit, so the design rules are repaired once more behind hold repair.
# That takes a few ps of hold back, which plain buffers then restore.
repair_design -slew_margin $slew_margin_pct
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_pct
detailed_placement
global_route -end_incremental
global_connect
check_placement -verbose

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------
estimate_parasitics -global_routing
report_stage groute

save_stage 8_groute
