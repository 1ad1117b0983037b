# ==========================================================================
# block.sdc  Partition constraints and budgets of the flat timing bad case
# ==========================================================================

# --------------------------------------------------------------------------
# Clock
# --------------------------------------------------------------------------
create_clock -name core_clk -period 1176 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

# --------------------------------------------------------------------------
# Drivers and loads
# --------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------
set outer_in_ps   470
set outer_out_ps  470
set inner_in_ps   500
set inner_out_ps  600

set outer_inputs  [get_ports -filter "direction == input"  {seq_*}]
set outer_outputs [get_ports -filter "direction == output" {ex_*}]
set inner_inputs  [get_ports {lnch_valid}]
set inner_outputs [get_ports {rel_valid}]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival core_clk]

set_input_delay  {*}$core_clock -max $outer_in_ps  $outer_inputs
set_input_delay  {*}$core_clock -min 0             $outer_inputs
set_output_delay {*}$core_clock -max $outer_out_ps $outer_outputs
set_output_delay {*}$core_clock -min 0             $outer_outputs

set_input_delay  {*}$core_clock -max $inner_in_ps  $inner_inputs
set_input_delay  {*}$core_clock -min 0             $inner_inputs
set_output_delay {*}$core_clock -max $inner_out_ps $inner_outputs
set_output_delay {*}$core_clock -min 0             $inner_outputs
