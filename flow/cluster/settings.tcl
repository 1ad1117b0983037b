# ==========================================================================
# settings.tcl  Cluster top-level settings by stage
# ==========================================================================

set design         $::env(DESIGN_NAME)
set platform_dir   $::env(PLATFORM_DIR)
set results_dir    $::env(RESULTS_DIR)
set reports_dir    $::env(REPORTS_DIR)

# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------
set threshold_flavors  {R L SL}
set partition_master   hwd_regfile
set buffer_master      fakeregfile_128x64
set sensor_master      droop_thermal_sensor
set tap_master         TAPCELL_ASAP7_75t_R
set site_name          asap7sc7p5t
set dont_use_cells {
    DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*
    *x1p*_ASAP7* *xp*_ASAP7*
}

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------
# The spine takes the attribute buffers as facing pairs (two macros and a
# pin channel) with a strip on each side for the wires to the partitions'
# inner-edge pins. Strips and channels hold no rows narrower than a few taps.
set spine_width_um       32.4
set channel_target_um    5.0
set channel_limit_um     10.0
set pin_channel_um       8.0
set macro_halo_um        1.08
set least_row_um         4.0
set tap_distance_um      25

# The partitions' edge pins lie on M4 and M6 tracks, so the northern pair
# sits on a step that both pitches divide.
set partition_y_step     0.192

# The macros' M4 pins are on a 48 nm pitch and rows on 270 nm, so macros sit
# on a 2.16 um step in y. The sensor's M5 pins are on the track grid when its
# origin is on a multiple of 48 nm.
set macro_y_step         2.16
set macro_x_step         0.432
set sensor_x_step        0.048
set sensor_halo_um       5.0
set buffer_gap_um        2.16

# South-edge ports, spread across the spine on two vertical layers, every
# other track, clear of the straps of those layers.
set south_pin_layers     {M5 M7}
set south_pin_margin_um  1.0
set south_pin_clearance  0.1

# --------------------------------------------------------------------------
# Power grid
# --------------------------------------------------------------------------
# The floorplan keeps the south-edge pins clear of the M5 and M7 straps,
# so it reads their offsets from here too.
set rail_width           0.018
set strap_m5_width       0.120
set strap_m5_spacing     0.072
set strap_m5_pitch       5.400
set strap_m5_offset      2.700
set strap_m6_width       0.288
set strap_m6_spacing     0.096
set strap_m6_pitch       10.800
set strap_m6_offset      5.400
set strap_m7_width       0.544
set strap_m7_spacing     0.224
set strap_m7_pitch       10.800
set strap_m7_offset      5.400
set strap_m8_width       1.600
set strap_m8_spacing     1.000
set strap_m8_pitch       25.000
set strap_m9_width       1.600
set strap_m9_spacing     1.000
set strap_m9_pitch       25.000

# Via cut pitches above M6, against the spacing rules of V6 and V8.
set cut_pitch_m6_m7      {0.078 0.078}
set cut_pitch_m8_m9      {0.114 0.114}

# The sensor's own straps, at offsets from its origin. M5 pairs sit west
# and east of the signal pins (2.4 to 9.6 um), M6 pairs cross its M4 bars
# and M7 pairs reach the M8 pair above.
set sensor_strap_width   0.120
set sensor_strap_spacing 0.120
set sensor_m5_pitch      9.600
set sensor_m5_offset     0.600
set sensor_m6_pitch      4.800
set sensor_m6_offset     1.200
set sensor_m7_pitch      6.000
set sensor_m7_offset     1.800

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------
set place_density        0.55
set signal_layers        M2-M7
set clock_layers         M4-M7
set setup_margin_ps      10

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------
set scan_chains          4
set scan_first_port      32
set domain_order         {sns_ref_clk axi_clk core_clk}
set own_chain_clocks     {sns_ref_clk}
set lockup_master        DLLx1_ASAP7_75t_R
set scan_out_buffer      BUFx2_ASAP7_75t_R

# Every synchronizer, of data or of reset, names its flops stage_first and
# stage_last.
set sync_pattern         {\.stage_(first|last)}
