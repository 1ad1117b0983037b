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
# The edge ports lie on the partition pins. The inputs take the partitions'
# whole 470 ps behind the port driver, which must pass. The outputs take
# only 100 ps, so the flat slack is met while the partitions' long wire to
# ex_valid overruns their own share.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival core_clk]
set edge_inputs  [get_ports {sm0_seq_op_valid sm1_seq_op_valid}]
set edge_outputs [get_ports {sm0_ex_valid sm1_ex_valid}]
set_input_delay  {*}$core_clock -max 470 $edge_inputs
set_input_delay  {*}$core_clock -min 0   $edge_inputs
set_output_delay {*}$core_clock -max 100 $edge_outputs
set_output_delay {*}$core_clock -min 0   $edge_outputs
