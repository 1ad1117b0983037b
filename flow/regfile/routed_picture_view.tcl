# ==========================================================================
# routed_picture_view.tcl  View saved by routed_picture.tcl
# ==========================================================================

gui::fit
gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution 0.05 $::env(REPORTS_DIR)/routed.png
