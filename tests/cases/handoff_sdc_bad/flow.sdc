# ==========================================================================
# flow.sdc  Block constraints of the hand-off SDC bad case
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
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival core_clk]

set_input_delay  {*}$core_clock -max 500 [get_ports data_in]
set_input_delay  {*}$core_clock -min 0   [get_ports data_in]
set_output_delay {*}$core_clock -max 600 [get_ports data_out]
set_output_delay {*}$core_clock -min 0   [get_ports data_out]
