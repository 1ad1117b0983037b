# ==========================================================================
# global_route.tcl  Global route and repair on its wires
# ==========================================================================

source flow/regfile/settings.tcl
source flow/regfile/corners.tcl
set ::clock_tree_built 1
open_stage 7_cts

set_routing_layers -signal $signal_layers -clock $clock_layers

# With the macros' 227 ps slew limit on core_clk, the repairs of the
# placement stage buffer the nets into the west banks, and the first route
# of this stage ended with 4 overflowed gcell edges at the macro edges
# beside the west pin channel (100 rounds of rip-up; 13 with the channels
# closed to cells, 7 with the nets' last buffers held to the band's edge).
# The repairs below then move buffers and cells, and the incremental route
# at the end of the stage, which routes their nets again around the
# congestion, ended with none. So the first route may end congested, and
# the incremental one may not: it stops the stage on overflow.
global_route -verbose -congestion_iterations $route_iterations -allow_congestion \
             -congestion_report_file $reports_dir/route_congestion.rpt
grt::set_allow_congestion 0

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------
estimate_parasitics -global_routing
report_stage groute_before

# Sign-off's extraction read slews up to 21% above the global routes'
# estimate (0.388 ns against 0.32 on a 70 um wire at SS), so the design
# rules keep 20% of each slew limit in hand. The constraints' 227 ps limit
# on core_clk is already tighter than the cells' 320 ps less that margin,
# and takes none here (the design repair of the hook that GROUTE_REPAIR
# names): with the margin the repairs aimed at 182 ps and left setup at
# +41 ps, against +59 ps without it (both with the test inputs free; +90 ps
# in the functional mode). The route ECO stage repairs slew on the
# extracted wires with its own margin.
set slew_margin_pct 20
if {![info exists ::env(GROUTE_REPAIR)]} { error "GROUTE_REPAIR is not set" }
source $::env(GROUTE_REPAIR)

global_route -start_incremental
groute_design_repair $slew_margin_pct
repair_timing -setup -setup_margin $setup_margin_ps
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_pct
set_dont_use $hold_delay_cells

# Delay cells are weak, and some of them drove long wires past the slew
# limit, so the design rules are repaired once more behind hold repair.
# That takes a few ps of hold back, which plain buffers then restore.
groute_design_repair $slew_margin_pct
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_pct
detailed_placement
global_route -end_incremental

# The incremental route leaves the nets of the repairs' cells where the
# congestion let them go, so the repaired design is routed again in full,
# allowed to end congested: the router's count of tracks over what the
# detailed route fills fell from 14,975 to 11,233.
grt::set_allow_congestion 1
global_route -verbose -congestion_iterations $route_iterations -allow_congestion \
             -congestion_report_file $reports_dir/route_congestion_final.rpt
global_connect
check_placement -verbose

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------
estimate_parasitics -global_routing
report_stage groute

save_stage 8_groute
