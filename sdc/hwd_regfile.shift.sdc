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

# --------------------------------------------------------------------------
# Test port budgets
# --------------------------------------------------------------------------
# The test ports are budgeted again for the 10 ns shift period, after the
# common file gave them the functional inner-edge budgets. The top's chain
# to the farthest partition needs about 570 ps in and 610 ps out at SS
# (tester, port driver, wire and repeaters along the spine, tree offset),
# rounded up to 1,000 ps each way. Minimum delays stay at 0 ps, because the
# shift hold window does not widen with the period.
set shift_in_ps  1000
set shift_out_ps 1000

set test_inputs  [get_ports {scan_en test_mode scan_in*}]
set test_outputs [get_ports {scan_out*}]

set_input_delay  {*}$core_clock -max $shift_in_ps  $test_inputs
set_input_delay  {*}$core_clock -min 0             $test_inputs
set_output_delay {*}$core_clock -max $shift_out_ps $test_outputs
set_output_delay {*}$core_clock -min 0             $test_outputs
