# ==========================================================================
# detail_place.tcl  Repair, legal placement and placed timing
# ==========================================================================

source flow/cluster/settings.tcl
source flow/cluster/views.tcl
open_stage 5_stitch

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# The smN_ ports sit on the partitions' own pins, whose port buffers serve
# them, so the top adds no cell on those nets.
set_dont_touch [get_nets -of_objects [get_ports {sm0_* sm1_* sm2_* sm3_*}]]

buffer_ports -inputs -outputs
repair_design
repair_timing -setup -setup_margin $setup_margin_ps
detailed_placement

# Legalizing moves cells out of the narrow rows beside the macros, so
# timing is repaired once more on the legal placement.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps
detailed_placement
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
              -digits 1 > $reports_dir/placed_setup_paths.rpt
report_checks -path_delay max -group_path_count 200 -format end > $reports_dir/placed_setup_ends.rpt
report_wns -digits 1 > $reports_dir/placed_wns.rpt
report_tns -digits 1 >> $reports_dir/placed_wns.rpt
report_design_area > $reports_dir/placed_area.rpt
report_cell_usage > $reports_dir/placed_cells.rpt
report_wns -digits 1
report_tns -digits 1
report_design_area

save_stage 6_detail
write_verilog $results_dir/6_detail.v
