# ==========================================================================
# final.tcl  Fill, supplies, final layout and routed timing
# ==========================================================================

source flow/cluster/settings.tcl
# The stage ends by picking the port budgets' reference register, and
# sign-off checks the budgets at the typical corner as well as the slow
# and fast ones, so the pick weighs all three.
set timing_corners {slow SS typical TT fast FF}
source flow/cluster/corners.tcl
set ::clock_tree_built 1
open_stage 9_eco

filler_placement $fill_cells
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# The layout is written before extraction, which drops the router's
# patches from the database.
save_stage final
write_verilog $results_dir/final.v

# --------------------------------------------------------------------------
# Routed timing
# --------------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
prepare_timing
report_stage route

# Picked again on the extracted layout for every session after it, as in
# the partition's final stage
write_clock_reference $results_dir/clock_reference.tcl {core_clk axi_clk sns_ref_clk} flow/cluster/final.tcl
