# ==========================================================================
# handoff.sdc  Resolved constraints with core_clk at 1000 ps, not 1176
# ==========================================================================
###############################################################################
# Created by write_sdc
###############################################################################
current_design sdc_case
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name core_clk -period 1000.0000 [get_ports {core_clk}]
set_clock_uncertainty -setup 35.0000 core_clk
set_clock_uncertainty -hold 10.0000 core_clk
set_propagated_clock [get_clocks {core_clk}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {capture_reg/CLK}] [get_ports {data_in}]
set_input_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {capture_reg/CLK}] [get_ports {data_in}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {capture_reg/CLK}] [get_ports {data_out}]
set_output_delay 600.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {capture_reg/CLK}] [get_ports {data_out}]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 5.0000 [get_ports {data_out}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {data_in}]
###############################################################################
# Design Rules
###############################################################################
