# ==========================================================================
# pictures.tcl  Placement and congestion pictures from the DEF
# ==========================================================================
# Run in openroad, which cannot read the router's own database. A short
# global route of its own marks the congested cells for the picture; the
# overflow figures are those of the trial's log.

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_64x256.lef
read_def $::env(RESULTS_DIR)/7_groute.def

source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M6
global_route -allow_congestion -congestion_iterations 2

gui::show "source flow/regfile/pictures_view.tcl" false
