# ==========================================================================
# groute_trial.tcl  Global-route trial of the placed partition
# ==========================================================================

source flow/regfile/settings.tcl
source flow/regfile/views.tcl
open_stage 6_detail

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -allow_congestion -verbose \
             -congestion_report_file $reports_dir/groute_congestion.rpt \
             -guide_file $results_dir/7_groute.guide

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
              -digits 1 > $reports_dir/groute_setup_paths.rpt
report_checks -path_delay max -group_path_count 100 -format end > $reports_dir/groute_setup_ends.rpt
report_wns -digits 1 > $reports_dir/groute_wns.rpt
report_tns -digits 1 >> $reports_dir/groute_wns.rpt
report_wns -digits 1
report_tns -digits 1

save_stage 7_groute
