# ==========================================================================
# driver_pictures.tcl  Placed picture with the west banks' input drivers
# ==========================================================================
# Run in openroad on a placed DEF (PICTURE_DEF). The cells that drive the
# inputs (write data, write enable, address, enable) of the west pair's
# bank macros, u_bank0 and u_bank1, are highlighted, and the picture is
# written to PICTURE.

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_64x256.lef
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set picture_drivers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {^u_bank[01]\.} [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![regexp {^(wd_in|we_in|addr_in|ce_in)} [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { lappend picture_drivers [[$other getInst] getName] }
        }
    }
}
set picture_drivers [lsort -unique $picture_drivers]
if {[llength $picture_drivers] < 1000} {
    error "found [llength $picture_drivers] drivers of the west banks' inputs, fewer than one a write-data bit"
}
puts "west bank input drivers: [llength $picture_drivers]"

gui::show "source flow/regfile/driver_pictures_view.tcl" false
