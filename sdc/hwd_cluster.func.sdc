# ==========================================================================
# hwd_cluster.func.sdc  Cluster constraints, functional mode
# ==========================================================================

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------
# axi_clk is core_clk divided by two outside the block, its rising edges on
# every other core edge. Both start at time zero and the AXI period is
# exactly twice the core period, because any other ratio makes the timer
# pair edges a picosecond apart. sns_ref_clk is asynchronous to both: every
# path between it and the other clocks is bounded in the common file.
create_clock -name core_clk    -period 1176  [get_ports core_clk]
create_clock -name axi_clk     -period 2352  [get_ports axi_clk]
create_clock -name sns_ref_clk -period 10000 [get_ports sns_ref_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------
# Mission mode: the tester holds both test inputs low, so scan muxes pass
# functional data and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] hwd_cluster.common.sdc]
