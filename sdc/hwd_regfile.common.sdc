# ==========================================================================
# hwd_regfile.common.sdc  Register-file ports, loads and derates
# ==========================================================================

# --------------------------------------------------------------------------
# Drivers and loads
# --------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# --------------------------------------------------------------------------
# On-chip variation
# --------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The bank macros have a typical view only, so their arcs take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# --------------------------------------------------------------------------
# Slew limit of the bank macros
# --------------------------------------------------------------------------
# The fakeram7_64x256 Liberty view characterizes its inputs up to 0.227 ns
# (default_max_transition and the last index of its tables), and the timer
# applies no library default to a macro's input pins. An SDC limit names
# clocks, ports or the design, not pins; the narrowest that reaches every
# macro input is the clock that times them, so core_clk's data and clock
# pins are held to 227 ps. That costs the standard cells the 93 ps between
# their own 320 ps limit and this one, on every core_clk pin: the repairs
# buffer or size the few nets above 227 ps that the cells alone would allow.
set_max_transition 227 [get_clocks core_clk]

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------
# The outer edge (sequencer and execution lanes) takes the specification's
# 470 ps each way, as the top-level smN_ ports that sit on these pins do.
#
# Inner edge (spine), derived at SS with 5% derates:
#
#   into the partition                   ps    out of the partition     ps
#   spine launch register clock-to-q    100    wire, pin to spine       90
#   buffer into the top-level wire       70    release arbiter logic   270
#   wire to the pin, 150 um, 1 repeater  90    spine register setup     21
#   top tree against partition tree      50    tree skew                50
#   derates                              15    derates                  20
#   total                               325    total                   451
#
# The budgets round these up to 500 ps in and 600 ps out. That leaves the
# partition 641 ps from pin to input register and 541 ps from output
# register to pin, against about 150 ps needed for a buffer and a wire.
#
# The top times the outer-edge pins against its own registers' mean arrival,
# with 5% derates on about 350 ps of its clock tree and on this partition's
# clock-to-output, which this level does not see. The top's hold window at
# the smN_ ports is therefore about 15 ps narrower than here (a first top
# tree left the outputs 41 ps short and the inputs 26 ps over). The outer
# edge keeps 30 ps of extra hold on its outputs and 20 ps on its inputs, and
# the top clocks the partition a little after its own registers' mean.
set outer_in_ps   470
set outer_out_ps  470
set outer_in_hold_ps  -20
set outer_out_hold_ps -30
set inner_in_ps   500
set inner_out_ps  600

set outer_inputs  [get_ports -filter "direction == input"  {seq_* wb_*}]
set outer_outputs [get_ports -filter "direction == output" {seq_* ex_* wb_*}]
set inner_inputs  [get_ports {lnch_valid lnch_type lnch_warp* lnch_beat* lnch_mask* lnch_data* rel_ready rst_n scan_en test_mode scan_in*}]
set inner_outputs [get_ports {lnch_ready rel_valid rel_warp* scan_out*}]

# The register nearest the mean arrival is picked once, by the clock tree
# stage, and read from its file by every later session
# (sdc/hwd_clock_reference.tcl), so that the budgets count from the same
# register wherever the constraints are read.
source /opt/signoff/sdc.tcl
source sdc/hwd_clock_reference.tcl
set core_clock [fixed_reference [at_mean_arrival core_clk] build/hwd_regfile/results/clock_reference.tcl]

set_input_delay  {*}$core_clock -max $outer_in_ps  $outer_inputs
set_input_delay  {*}$core_clock -min $outer_in_hold_ps  $outer_inputs
set_output_delay {*}$core_clock -max $outer_out_ps $outer_outputs
set_output_delay {*}$core_clock -min $outer_out_hold_ps $outer_outputs

set_input_delay  {*}$core_clock -max $inner_in_ps  $inner_inputs
set_input_delay  {*}$core_clock -min 0             $inner_inputs
set_output_delay {*}$core_clock -max $inner_out_ps $inner_outputs
set_output_delay {*}$core_clock -min 0             $inner_outputs
