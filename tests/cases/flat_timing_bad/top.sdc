# ==========================================================================
# top.sdc  Top constraints of the flat timing bad case
# ==========================================================================

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------
create_clock -name core_clk -period 1176 [get_ports core_clk]
create_clock -name axi_clk  -period 2352 [get_ports axi_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# --------------------------------------------------------------------------
# Drivers, loads and derates
# --------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# --------------------------------------------------------------------------
# Edge ports
# --------------------------------------------------------------------------
# The edge ports keep 30 ps of the partitions' 470 ps for the port driver,
# the wire and the spine's later clock.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival core_clk]
set edge_inputs  [get_ports {sm0_seq_op_valid sm1_seq_op_valid}]
set edge_outputs [get_ports {sm0_ex_valid sm1_ex_valid}]
set_input_delay  {*}$core_clock -max 440 $edge_inputs
set_input_delay  {*}$core_clock -min 0   $edge_inputs
set_output_delay {*}$core_clock -max 440 $edge_outputs
set_output_delay {*}$core_clock -min 0   $edge_outputs
