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
# At 32.4 um, with 3.6 um strips and an 8 um pin channel, the spine's
# vertical layers ran out in detailed routing (89 violations in the strips
# and the pin channel, 121% of the routable tracks at the tightest spot).
# With the partitions 157.032 um wide (their 9 um and 7 um pin channels)
# the spine gives up two sites, so that the die and the spine's middle
# stay where they were. One site wider, the die came to 100,102 um2, over
# its goal, and the static VSS drop at the attribute buffers rose from
# 1.62% to 2.08%.
set spine_width_um       42.660
# The channel between stacked partitions carries only the top's power. At
# 5 um it rounded up to 5.148 um, and the die 0.07% over its outline goal.
set channel_target_um    4.9
set channel_limit_um     10.0
set pin_channel_um       10.0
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
# The eastern macros sit 16 nm east of that step, so that an M5 track passes
# 4 nm outside their pins, as it does at the mirrored western macros. On
# the step the router left about 1,700 spacing faults along their pin edge.
set east_macro_shift_um  0.016
set sensor_x_step        0.048
set sensor_halo_um       5.0
set buffer_gap_um        2.16
# The attribute buffers' pin channels open onto the halo, whose M1 to M4
# keep-out sends every wire out of them up to M5 at once. With the pairs
# flush with the halo, their mouths held most of the route's violations,
# so the pairs stand this far off it.
set halo_macro_gap_um    6.48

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
# M5 reaches the attribute-buffer macros' M4 pin bars, and at 0.12 um each
# crossing was a single cut: the drop at those macros was 2.8% (VDD) and
# 3.0% (VSS). Two cuts and half the resistance brought VDD to 1.8%.
set strap_m5_width       0.216
set strap_m5_spacing     0.072
set strap_m5_pitch       5.400
set strap_m5_offset      2.700
set strap_m6_width       0.288
set strap_m6_spacing     0.096
set strap_m6_pitch       10.800
set strap_m6_offset      5.400
# The M7 straps and their vias to the partitions' M6 pins carry each
# partition's current. With a pair every 10.8 um the drop at the partitions
# was 4.4%. M7 may be at most 0.64 um wide (M7.W.2), so the pairs are
# twice as dense instead.
set strap_m7_width       0.544
set strap_m7_spacing     0.224
set strap_m7_pitch       5.400
set strap_m7_offset      5.400
# M8 and M9 carry power only, so they are nearly a sheet. Sign-off gives
# every upper layer 0.4 ohm a square. With a pair every 25 um the drop from
# the package bumps reached 7.8% against the 2% of the top's share.
set strap_m8_width       1.600
set strap_m8_spacing     1.000
set strap_m8_pitch       5.200
set strap_m9_width       1.600
set strap_m9_spacing     1.000
set strap_m9_pitch       5.200

# Via cut pitches above M6, against the spacing rules of V6 and V8.
set cut_pitch_m6_m7      {0.078 0.078}
# The partitions' inner-edge pins lie on M4 and M6 tracks. Spine M6 straps
# that ran up to a partition's edge walled in the pins on their tracks, so
# they stop short of it.
set strap_m6_edge_gap    1.2
set cut_pitch_m8_m9      {0.114 0.114}

# The sensor's own straps, at offsets from its origin. M5 pairs sit west
# and east of the signal pins (2.4 to 9.6 um), M6 pairs cross its M4 bars
# and M7 pairs reach the M8 pair above.
# The sensor's M4 bars reach M5 through single cuts and 0.12 um straps,
# which left its VDD pins 1.03% down against the 1% limit.
set sensor_strap_width   0.312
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

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------
set clock_root_buffer      BUFx12f_ASAP7_75t_R
set clock_buffers          {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_skew_ps          30
# Sign-off holds clock pins to 60 ps at the typical corner. The limit here
# is at the slow corner, where slews are about half as long again.
set clock_sink_slew_ps     90

# Each partition clock pin gets a branch of its own from the port, delayed
# so that the pin's arrival and the view's insertion come this much ahead
# of the spine registers' mean, the clock lead (a negative clock lead puts
# them after it). The
# smN_ ports join the partition pins with no cell between, so their hold in
# both directions is met by this clock lead and the partition's own outer-edge
# hold margin. On the routed views the window at the fast corner is about
# 35 ps wide, and with the branches balanced to within 8 ps a clock lead of
# 7 ps served the first partition. On the 56% partition sign-off saw the
# smN_ inputs of u_regfile3 5.4 ps short of hold at that clock lead, with every
# output 50 ps or more over: the extracted branches put u_regfile3 about
# 40 ps later against the western copies than the estimate, so the clock lead is
# 19 ps.
set partition_clock_pin    core_clk
# The branches are balanced at both corners: the fast one, where hold
# binds, and the slow one, where the clock-level budget of the
# specification section 10 was missed by the branch of u_regfile1 while it
# was mostly wire. Their trunks are repeated by the spine tree's largest
# buffer every 60 um, so that their delay is the cells'.
set balance_corners        {slow fast}
set hold_corner            fast
set partition_clock_buffer BUFx24_ASAP7_75t_R
set partition_clock_repeater BUFx12_ASAP7_75t_R
set partition_clock_repeat_um 60
set partition_clock_lead   19

# The attribute-buffer macros hang one level above a register leaf, each
# through a buffer of its own, so they are clocked with the registers there.
set macro_clock_pins       {rclk wclk}
set macro_clock_levels     1
set macro_clock_buffer     BUFx8_ASAP7_75t_R

# Clocks and branches are delayed by buffers in series, each about 16 ps
# at the fast corner, until they come within half a buffer of their target.
set clock_delay_cell       BUFx4_ASAP7_75t_R
# The partition branches and the register tree's root also take the tree's
# BUFx12 in its super-low threshold, which slows least from the fast to the
# slow corner (flow/cluster/clock_balance.tcl).
set clock_delay_cell_flat  BUFx12_ASAP7_75t_SL
set clock_delay_limit      30
set clock_delay_tolerance  8
set sensor_clock_buffer    BUFx4_ASAP7_75t_R

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------
# The macros ask for 50 ps of hold on every input, and sign-off extraction
# reads hold a few ps worse than the estimate.
set hold_margin_ps         15
set hold_buffer_pct        30
# Hold repair may use the delay cells, which the dont-use list bars. One of
# them replaces about three plain buffers.
set hold_delay_cells       {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# The partitions' inner-edge input budget, and the spread of the spine
# registers' clock arrivals about a partition's mean that repair allows for
set inner_input_budget_ps      500
set inner_budget_clock_margin_ps 40

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------
# M2 is the lowest routing layer. On the 32.4 um spine M1 had to be added,
# because M2 to M7 overflowed 52 gcell edges beside the pixel buffer; the
# router's M1 wires then left corner-spacing faults between cells. The
# wider spine and the free pin channels no longer need it.
set bottom_routing_layer M2
set top_routing_layer    M7
set route_time_limit_s   2400
set route_eco_rounds     4
set halo_route_layers    {M5 M6 M7}
set halo_route_margin_um 2.0
set halo_route_adjustment 0.35
# Fill of every threshold flavor, because each gap is filled to match the
# implant of its neighbours.
set fill_cells           {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L
                          FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
