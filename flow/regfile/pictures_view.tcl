# ==========================================================================
# pictures_view.tcl  Views saved by pictures.tcl
# ==========================================================================

set reports_dir $::env(REPORTS_DIR)
gui::fit

# Placement
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -resolution 0.1 $reports_dir/placement.png

# Congestion markers of the global route
set markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
    gui::select_marker_category $markers
}
save_image -resolution 0.1 $reports_dir/congestion.png
