# ==========================================================================
# driver_pictures_view.tcl  View saved by driver_pictures.tcl
# ==========================================================================

gui::fit
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
foreach name $picture_drivers {
    gui::highlight_inst $name 0
}
save_image -resolution 0.1 $::env(PICTURE)
