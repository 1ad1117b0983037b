# ==========================================================================
# handoff_sdc.tcl  Constraints of one mode with every value resolved
# ==========================================================================

source flow/cluster/settings.tcl
source flow/cluster/corners.tcl
read_db $results_dir/final.odb
read_spef -corner slow $::env(SPEF_SS)
read_spef -corner fast $::env(SPEF_FF)

# The port budgets follow the mean clock arrival of the extracted tree, so
# the constraints are read with the tree built and both corners loaded, as
# the flow reads them. The flow's own additions for the test inputs stay
# out.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc $::env(WRITTEN_SDC)
