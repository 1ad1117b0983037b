# ==========================================================================
# block.shift.sdc  Partition budgets of the bad case in a second mode
# ==========================================================================

source [file join [file dirname [info script]] block.sdc]

# --------------------------------------------------------------------------
# Mode budget
# --------------------------------------------------------------------------
# The launch input is budgeted again in a group of its own, as the
# partition's shift constraints budget the test ports. Both copies' launch
# wires take longer than its 20 ps, so both must fail against it.
set shift_in_ps 20

set shift_inputs [get_ports {lnch_valid}]

set_input_delay {*}$core_clock -max $shift_in_ps $shift_inputs
set_input_delay {*}$core_clock -min 0            $shift_inputs
