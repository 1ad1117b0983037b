# ==========================================================================
# hwd_regfile.func.sdc  Register-file constraints, functional mode
# ==========================================================================

# --------------------------------------------------------------------------
# Clock
# --------------------------------------------------------------------------
create_clock -name core_clk -period 1176 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------
# Mission mode: the tester holds both test inputs low, so scan muxes pass
# functional data and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] hwd_regfile.common.sdc]
