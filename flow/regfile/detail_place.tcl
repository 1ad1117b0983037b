# ==========================================================================
# detail_place.tcl  Repair, legal placement and placed timing
# ==========================================================================

source flow/regfile/settings.tcl
source flow/regfile/views.tcl
open_stage 5_stitch

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin_ps
detailed_placement

# Legalizing moves the drivers of the macro pins out of the crowded pin
# channels, so timing is repaired once more on the legal placement.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps
source flow/regfile/pin_drivers.tcl
detailed_placement
drop_pin_driver_regions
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

# Threshold flavors, for the SLVT share of the cells
set flavors {}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavor]} {
        dict incr flavors $flavor
        incr total
    }
}
set report [open $reports_dir/placed_flavors.rpt w]
foreach flavor {R L SL} {
    set count [expr {[dict exists $flavors $flavor] ? [dict get $flavors $flavor] : 0}]
    puts $report [format "%-4s %8d %6.1f%%" $flavor $count [expr {100.0 * $count / $total}]]
}
close $report
report_cell_usage > $reports_dir/placed_cells.rpt
report_wns -digits 1
report_tns -digits 1
report_design_area

save_stage 6_detail
write_verilog $results_dir/6_detail.v
