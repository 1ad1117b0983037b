# ==========================================================================
# pictures.tcl  Layout picture of the placed cluster from the DEF
# ==========================================================================
# Run in openroad, which cannot read the router's own database.

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_lef $::env(SENSOR_LEF)
read_lef $::env(PARTITION_LEF)
read_def $::env(PICTURE_DEF)

gui::show "source flow/cluster/pictures_view.tcl" false
