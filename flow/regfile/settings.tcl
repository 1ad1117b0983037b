# ==========================================================================
# settings.tcl  Register-file partition settings by stage
# ==========================================================================

set design         $::env(DESIGN_NAME)
set platform_dir   $::env(PLATFORM_DIR)
set results_dir    $::env(RESULTS_DIR)
set reports_dir    $::env(REPORTS_DIR)

# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------
set threshold_flavors  {R L SL}
set macro_master       fakeram7_64x256
set tap_master         TAPCELL_ASAP7_75t_R
set site_name          asap7sc7p5t
set dont_use_cells {
    DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*
    *x1p*_ASAP7* *xp*_ASAP7*
}

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------
# Utilization counts standard cells and taps over the core less the macro
# footprints. The growth share covers what placement, the clock tree and
# repair add to the scan netlist, as measured on the routed partition, and
# the north row steps up to the next macro step above the derived height.
set target_utilization   0.56
set growth_allowance     0.185

set outer_strip_um       7.5
# Pin channels of the west and the east pair. The west channel carries the
# write data from the far side of the band as well as the read data, and
# at 8 um each its detailed route stalled at about 2,500 violations; at
# 9 um and 7 um the outline is unchanged.
set pin_channel_um       {9.0 7.0}
# The halo keeps cells 2.7 um off the macros' pin and back edges, where
# every M4 track carries a pin. At 1.08 um the routes overflowed along
# those edges. The edges that face the band keep 0.54 um, so that the band
# keeps its rows.
set macro_halo_um        2.70
set macro_halo_y_um      0.54
# The two pairs stand back to back. Abutted, the macros' own M1 to M4
# obstructions broke the spacing rule along the shared edge.
set macro_pair_gap_um    0.432
# The pin channels take 15% of cells. At 30% the global-route trial
# overflowed at the channel mouths, and at 60% inside the channels.
set channel_density_pct  15
# Mouth keep-outs (floorplan.tcl), a trial kept off: the band's first rows
# at each mouth of the west pin channel held no cell, from 4 um west of the
# channel to 12 um east of it (over u_bank1, whose pins face west), 4 um
# deep (188.2 um2). The cells they turned away crowded the band elsewhere:
# the global route stage ended with 62,424 tracks over 115% of what the
# detailed route fills (25,434 without), and the detailed route stood at
# 71,395 violations after 8 iterations (74,625 tracks and 98,626 at
# 20 um by 5 um). MOUTH_KEEPOUT="0 4 12 4" runs it again.
set mouth_keepout_channels {}
set mouth_keepout_um       {4.0 12.0 4.0}
set tap_distance_um      25

# Bank and half from instance names
set macro_name_pattern {u_bank(\d+)\.u_ram_(low|high)\.}
set macro_halves       {low 0 high 1}

# The macro's M4 pins are on a 48 nm pitch and rows on 270 nm, so macros
# are placed on a 2.16 um step in y to keep pins on their tracks.
set macro_y_step         2.16

set pin_layers           {M4 M6}
set pin_strap_clearance_um 0.3
set pin_corner_um        1.0
set inner_pin_span_um    30.0

# --------------------------------------------------------------------------
# Power grid
# --------------------------------------------------------------------------
set pin_layers_supply    {M6}
set rail_width           0.018
set strap_m5_width       0.120
set strap_m5_spacing     0.072
set strap_m5_pitch       5.400
set strap_m5_macro_pitch 10.800
# The bank macros' own M5 straps are wider than the core's: each macro
# draws 4 mW through them, and at 0.12 um the partition's static drop
# stood at 1.09% (VDD) and 1.14% (VSS) against its 1% share.
set strap_m5_macro_width 0.312
set m5_track_pitch       0.048
# M6 straps every 21.6 um leave M6 to the wires that cross the macro rows.
# At 10.8 um the global-route trial overflowed on M6.
set strap_m6_width       0.288
set strap_m6_spacing     0.096
set strap_m6_pitch       21.600
# The M5 pattern keeps its pitch and is centred on the outline, which
# leaves about 2.9 um at each edge. The M6 pattern keeps the 21.6 um pitch
# from half a pitch above the south edge, on which the routes were closed,
# and adds a pair at strap_edge_um from the south and north edges. Started
# half a pitch from the south edge alone, it left the top 19 um of the
# 137.7 um outline without M6, and the north-west corner of the outer
# strip dropped 1.9% over the M5 straps from below. A pattern centred on
# the outline at 21.6 um put pairs on both band edges, and one of eight
# pairs at 19 um put a pair 6 um inside each macro row's band edge; the
# detailed routes of both kept over 1,280 faults in the west pin channel's
# mouths.
set strap_edge_min_um    2.0
set strap_edge_um        2.4
set strap_band_clearance_um 4.0

# Offset of the first pair's low edge and the number of pairs of a pattern
# at the given pitch, centred on an extent.
proc strap_plan {extent width spacing pitch} {
    global strap_edge_min_um
    set pair [expr {2 * $width + $spacing}]
    set count [expr {int(floor(($extent - $pair - 2 * $strap_edge_min_um) / $pitch + 1e-9)) + 1}]
    set offset [expr {($extent - ($count - 1) * $pitch - $pair) / 2.0}]
    list [expr {round($offset * 1000) / 1000.0}] $count $pitch
}

# Middles of the M6 pairs on a core of the given height: the pattern at
# the pitch, then the two edge pairs.
proc m6_pair_middles {height} {
    global strap_m6_pitch strap_m6_width strap_m6_spacing strap_edge_um
    set pair [expr {2 * $strap_m6_width + $strap_m6_spacing}]
    set middles {}
    for {set low [expr {$strap_m6_pitch / 2}]} {$low + $pair <= $height - $strap_edge_um} \
        {set low [expr {$low + $strap_m6_pitch}]} {
        lappend middles [expr {$low + $pair / 2}]
    }
    lappend middles $strap_edge_um [expr {$height - $strap_edge_um}]
    lsort -real $middles
}

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------
set place_density        0.62
# Rows of the strips that hold the last drivers of the west banks' inputs
# (pin_drivers.tcl); none in the layout, 8 in the trial on record.
set pin_driver_rows      0
# Fence regions for the write drivers of the west pair's banks
# (bank_regions.tcl): banks, width across the pin channel's mouth, and the
# density of the driver cells in them, which leaves room for resizing. The
# layout uses none; the trial that fenced banks 0 and 1 (REGION_BANKS="0 1")
# is on record in runs/regfile_macro_slew.rst.
set region_banks         {}
set region_width_um      40.0
set region_density       0.50
# One site of padding each side of a cell gives the pins of dense logic
# room to be reached. Two sites spread the cells too far.
set place_padding_sites  1
# Drivers of the bank inputs (macro_drivers.tcl). Nets estimated above
# 120 ps after the global placement get a buffer at their driver. SLVT
# gives the strongest drive for the footprint, and 953 of them are under
# 3% of the cells.
set macro_driver_cell    BUFx8_ASAP7_75t_SL
set macro_driver_slew_ps 120.0
set signal_layers        M2-M6
set clock_layers         M4-M6
set setup_margin_ps      10

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------
set scan_chains          8
set scan_out_buffer      BUFx2_ASAP7_75t_R
set sync_pattern         {\.stage_(first|last)\M}

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------
set clock_root_buffer    BUFx12f_ASAP7_75t_R
set clock_buffers        {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_skew_ps        30
# Sign-off holds clock pins to 60 ps at the typical corner. The limit here
# is read at the slow corner.
set clock_sink_slew_ps   90
# Hold keeps 6 ps beyond the 10 ps uncertainty, for the wires still to
# come. At 15 ps sign-off ended 12.5 ps over, so most of that went unused.
set hold_margin_ps       6
# The default cap of 20% stopped hold repair short on the first tree.
set hold_buffer_pct      30
set scan_fanout_limit    64
# Hold repair may use the delay cells, which the dont-use list bars. With
# them a third fewer hold cells are needed. With 7,175 plain buffers the
# first routes overflowed in the pin channels.
set hold_delay_cells     {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set macro_clock_buffer   BUFx8_ASAP7_75t_R
set macro_clock_levels   4

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------
set bottom_routing_layer M2
# The router's own limit of 50 rounds stopped with gcell edges still over.
set route_iterations     100
set top_routing_layer    M6
set route_time_limit_s   3600
# Design repair on the extracted wires after the detailed route keeps this
# share of each slew limit in hand.
set eco_slew_margin_pct  5
set fill_cells           {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
