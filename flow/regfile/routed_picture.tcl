# ==========================================================================
# routed_picture.tcl  Picture of the routed partition from the DEF
# ==========================================================================
# Run in openroad, which cannot read the router's own database.

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_64x256.lef
read_def $::env(RESULTS_DIR)/final.def

gui::show "source flow/regfile/routed_picture_view.tcl" false
