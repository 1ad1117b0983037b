# ==========================================================================
# hwd_regfile.shift.sdc  Register-file constraints, scan shift
# ==========================================================================

# --------------------------------------------------------------------------
# Clock
# --------------------------------------------------------------------------
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------
# Shift: the tester holds both test inputs high, so every flop loads its
# scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] hwd_regfile.common.sdc]
