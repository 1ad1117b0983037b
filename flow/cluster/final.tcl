# ==========================================================================
# final.tcl  Fill, supplies, final layout and routed timing
# ==========================================================================

source flow/cluster/settings.tcl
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

# The port budgets' reference register is picked again after this stage,
# in openroad (flow/cluster/clock_reference.tcl).
