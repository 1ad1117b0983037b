# ==========================================================================
# hwd_cluster.common.sdc  Cluster ports, derates, sensor and crossings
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

# The attribute-buffer macros have a typical view only, so their arcs take
# 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# --------------------------------------------------------------------------
# Slew limit of the macros
# --------------------------------------------------------------------------
# The fakeregfile_128x64 Liberty view of the attribute buffers
# characterizes its inputs up to 0.227 ns (default_max_transition and the
# last index of its tables), and the timer applies no library default to a
# macro's input pins. An SDC limit names clocks, ports or the design, not
# pins; the narrowest that reaches every macro input is the clock that times
# them, so core_clk's data and clock pins are held to 227 ps. That costs the
# standard cells the 93 ps between their own 320 ps limit and this one, on
# every core_clk pin, the partitions' inputs among them.
set_max_transition 227 [get_clocks core_clk]

# --------------------------------------------------------------------------
# core_clk ports
# --------------------------------------------------------------------------
# The register nearest the mean arrival is picked once, by the clock tree
# stage, and read from its file by every later session
# (sdc/hwd_clock_reference.tcl), so that the budgets count from the same
# register wherever the constraints are read.
source /opt/signoff/sdc.tcl
source sdc/hwd_clock_reference.tcl
set reference_file build/hwd_cluster/results/clock_reference.tcl
set core_clock [fixed_reference [at_mean_arrival core_clk] $reference_file]
set axi_clock  [fixed_reference [at_mean_arrival axi_clk] $reference_file]

# West and east edges: sequencer and execution lanes of each multiprocessor.
set edge_inputs  [get_ports -filter "direction == input"  {sm0_* sm1_* sm2_* sm3_*}]
set edge_outputs [get_ports -filter "direction == output" {sm0_* sm1_* sm2_* sm3_*}]
set_input_delay  {*}$core_clock -max 470 $edge_inputs
set_input_delay  {*}$core_clock -min 0   $edge_inputs
set_output_delay {*}$core_clock -max 470 $edge_outputs
set_output_delay {*}$core_clock -min 0   $edge_outputs

# South edge: vertex and pixel warp streams.
set stream_inputs  [get_ports -filter "direction == input"  {vtx_* pix_*}]
set stream_outputs [get_ports -filter "direction == output" {vtx_* pix_*}]
set_input_delay  {*}$core_clock -max 650 $stream_inputs
set_input_delay  {*}$core_clock -min 0   $stream_inputs
set_output_delay {*}$core_clock -max 650 $stream_outputs
set_output_delay {*}$core_clock -min 0   $stream_outputs

# South edge: test ports. The tester takes 200 ps each way, so the chains
# of the partitions, whose inner-edge budget is 500 ps in and 600 ps out,
# keep room for the wire across the spine. Chain 32 holds the reference
# domain alone and is timed in the next section.
set test_inputs  [get_ports {scan_en test_mode}]
set test_outputs {}
for {set chain 0} {$chain < 36} {incr chain} {
    if {$chain == 32} continue
    lappend test_inputs  {*}[get_ports "scan_in\[$chain\]"]
    lappend test_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$core_clock -max 200 $test_inputs
set_input_delay  {*}$core_clock -min 0   $test_inputs
set_output_delay {*}$core_clock -max 200 $test_outputs
set_output_delay {*}$core_clock -min 0   $test_outputs

# --------------------------------------------------------------------------
# axi_clk ports
# --------------------------------------------------------------------------
set axi_inputs  [get_ports -filter "direction == input"  {s_axi_*}]
set axi_outputs [get_ports -filter "direction == output" {s_axi_*}]
set_input_delay  {*}$axi_clock -max 1060 $axi_inputs
set_input_delay  {*}$axi_clock -min 0    $axi_inputs
set_output_delay {*}$axi_clock -max 1060 $axi_outputs
set_output_delay {*}$axi_clock -min 0    $axi_outputs

# --------------------------------------------------------------------------
# sns_ref_clk ports
# --------------------------------------------------------------------------
# Chain 32 runs through the reference domain's flops only, so its ports
# are timed against that clock and no scan path joins it to the others.
set sensor_clock [fixed_reference [at_mean_arrival sns_ref_clk] $reference_file]
set_input_delay  {*}$sensor_clock -max 200 [get_ports {scan_in[32]}]
set_input_delay  {*}$sensor_clock -min 0   [get_ports {scan_in[32]}]
set_output_delay {*}$sensor_clock -max 200 [get_ports {scan_out[32]}]
set_output_delay {*}$sensor_clock -min 0   [get_ports {scan_out[32]}]

# --------------------------------------------------------------------------
# Reset ports
# --------------------------------------------------------------------------
# Each raw reset is asynchronous by specification and reaches only the first
# stage of the two-flop synchronizer of its own domain. Its wire is bounded
# to one period of that clock, so the synchronized reset follows the port
# within the three edges of the specification.
set_input_delay -clock core_clk    0 [get_ports core_rst_n]
set_input_delay -clock axi_clk     0 [get_ports axi_rst_n]
set_input_delay -clock sns_ref_clk 0 [get_ports sns_rst_n]

# core_rst_n bounded to one core period
set_max_delay 1176 -ignore_clock_latency -from [get_ports core_rst_n] \
              -to [get_pins u_ctrl.u_resets.u_core_reset_sync.stage_first*/D]
# no hold check, since the synchronizer takes any arrival
set_false_path -hold -from [get_ports core_rst_n]

# axi_rst_n bounded to one AXI period
set_max_delay 2352 -ignore_clock_latency -from [get_ports axi_rst_n] \
              -to [get_pins u_ctrl.u_resets.u_axi_reset_sync.stage_first*/D]
# no hold check, since the synchronizer takes any arrival
set_false_path -hold -from [get_ports axi_rst_n]

# sns_rst_n bounded to one reference period
set_max_delay 10000 -ignore_clock_latency -from [get_ports sns_rst_n] \
              -to [get_pins u_ctrl.u_resets.u_sns_reset_sync.stage_first*/D]
# no hold check, since the synchronizer takes any arrival
set_false_path -hold -from [get_ports sns_rst_n]

# --------------------------------------------------------------------------
# Sensor
# --------------------------------------------------------------------------
# trim and enable are launched by sensor-interface flops on sns_ref_clk and
# captured by the sensor on the same clock, against the 120 ps setup and
# 40 ps hold of its Liberty. temp_code and temp_valid leave the sensor 250 ps
# after ref_clk and are captured at the next edge. These are single-cycle
# paths of one clock and take no exception.

# droop_alert is asynchronous, held for at least 20 ns, and feeds only the
# first stage of the core-domain synchronizer. Its wire is bounded to one
# core period, so that this cycle and three core edges for the synchronizer
# keep the alert-to-halt time within four core cycles (block specification
# 4.4). The bound counts the wire alone, since the alert has no clock: one
# core period, clock latency ignored, less the first stage's setup. The
# sensor's Liberty gives the pin no arc, so the timer warns that the pin is
# no start point of its own (STA-1554), and starts the bounded path there
# all the same, in its "path delay" group; an input delay on the pin would
# replace the paths that reach it. With no arrival at the pin there is no
# hold check to remove.
set_max_delay 1176 -ignore_clock_latency -from [get_pins u_sensor/droop_alert] \
              -to [get_pins u_ctrl.u_droop_sync.stage_first*/D]

# --------------------------------------------------------------------------
# Crossings between sns_ref_clk and axi_clk
# --------------------------------------------------------------------------
# Each source below enters the first stage of a two-flop synchronizer in
# the other domain: the reset notices and their echoes, and the four-phase
# trim and temperature handshakes.
set crossings {
    u_ctrl.u_resets.axi_notice*                      u_ctrl.u_resets.u_axi_notice_to_sns.stage_first
    u_ctrl.u_resets.u_axi_notice_to_sns.stage_last*  u_ctrl.u_resets.u_axi_notice_echo.stage_first
    u_ctrl.u_resets.sns_notice*                      u_ctrl.u_resets.u_sns_notice_to_axi.stage_first
    u_ctrl.u_resets.u_sns_notice_to_axi.stage_last*  u_ctrl.u_resets.u_sns_notice_echo.stage_first
    u_ctrl.u_axi.trim_req*                           u_ctrl.u_sensor_if.u_trim_req_sync.stage_first
    u_ctrl.u_sensor_if.trim_ack*                     u_ctrl.u_axi.u_trim_ack_sync.stage_first
    u_ctrl.u_sensor_if.temp_req*                     u_ctrl.u_axi.u_temp_req_sync.stage_first
    u_ctrl.u_axi.temp_ack*                           u_ctrl.u_sensor_if.u_temp_ack_sync.stage_first
}
foreach {source first_stage} $crossings {
    # Bounded to one AXI period, so that a request, an acknowledge or a
    # notice is seen within the handshake times of the specification.
    set_max_delay 2352 -ignore_clock_latency -from [get_cells $source] -to [get_pins $first_stage*/D]
    # no hold check, since the synchronizer takes any arrival
    set_false_path -hold -from [get_cells $source] -to [get_pins $first_stage*/D]
}

# Qualified data: the trim staging register is held by the AXI side from
# the request until the acknowledge, and the temperature capture register
# by the reference side likewise, so each is stable whenever the
# synchronized request enables the load.
set held_data {
    u_ctrl.u_axi.trim_staging*         {u_ctrl.u_sensor_if.sns_trim* u_ctrl.u_sensor_if.sns_enable*}
    u_ctrl.u_sensor_if.temp_capture*   {u_ctrl.u_axi.temperature*}
}
foreach {source loads} $held_data {
    # Bounded to one AXI period, so the data settles before the load.
    set_max_delay 2352 -ignore_clock_latency -from [get_cells $source] -to [get_cells $loads]
    # no hold check, since the data is held across the load
    set_false_path -hold -from [get_cells $source] -to [get_cells $loads]
}
