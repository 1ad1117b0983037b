# ==========================================================================
# hwd_cluster.shift.sdc  Cluster constraints, scan shift
# ==========================================================================

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------
# The tester drives all three clock ports at 100 MHz and in phase.
create_clock -name core_clk    -period 10000 [get_ports core_clk]
create_clock -name axi_clk     -period 10000 [get_ports axi_clk]
create_clock -name sns_ref_clk -period 10000 [get_ports sns_ref_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------
# Shift: the tester holds both test inputs high, so every flop loads its
# scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] hwd_cluster.common.sdc]
