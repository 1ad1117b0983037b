# ==========================================================================
# clock_reference.tcl  The top's reference register on openroad's extraction
# ==========================================================================
# Run in openroad after the final stage. The top's port budgets count from
# the register nearest the mean clock arrival (sdc/hwd_clock_reference.tcl),
# and sign-off checks them against its own mean at SS, TT and FF on an
# extraction of its own in openroad. The final stage's extraction puts the
# top's clock arrivals a few ps earlier at TT than that one: on release
# 1.3's top it gave the register it picked (u_spine.u_pix.input_last) 1.4 ps
# from the TT mean, where sign-off counted 4.97 ps and failed every budget.
# This session therefore extracts the routed top in openroad, loads the
# three corners, and picks the register again, as at_mean_arrival does,
# nearest the mean at every corner; every later session reads that pick.
# The layout is not changed.

source flow/cluster/settings.tcl
set timing_corners {slow SS typical TT fast FF}
source flow/cluster/corners.tcl

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) { read_lef $lef }
read_def $results_dir/final.def

# Wires at the kit's values, vias included, extracted once and read back
# for every corner.
source $platform_dir/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/clock_reference.spef
read_spef $results_dir/clock_reference.spef

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach clock {core_clk axi_clk sns_ref_clk} {
    puts [format "mean arrival of %s: %s ps (slow, typical, fast)" $clock \
              [join [lmap corner {slow typical fast} { format %.1f [mean_clock_arrival $clock $corner] }] ", "]]
}
write_clock_reference $results_dir/clock_reference.tcl {core_clk axi_clk sns_ref_clk} flow/cluster/clock_reference.tcl
