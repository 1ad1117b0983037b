# ==========================================================================
# pictures_view.tcl  Views saved by pictures.tcl
# ==========================================================================

gui::fit
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -resolution 0.1 $::env(PICTURE_FILE)
