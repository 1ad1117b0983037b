# ==========================================================================
# route_repair.tcl  Router's repair of the routed partition on extracted wires
# ==========================================================================
# Sourced by the partition's route ECO stage through ROUTE_REPAIR. Each
# call runs laypnr's repair_routed_timing: it extracts the routed layout,
# repairs slew and capacitance (repair_design), setup (repair_timing) and
# hold where they are broken, places the changed cells legally, routes them
# in increments, extracts again and keeps a round only if it gained (it
# undoes the others). Late long nets that went round are first routed again
# on faster layers. The stage's own report of router faults follows.
#
# The clock tree stays as built (-skip_last_gasp: no clock changes in setup
# repair), since the top balances its copies on the partition's latency.
# Hold is repaired only where it fails: the detailed route left the flow's
# margin in hand, and the stage reports what the repair leaves. The kit's
# LEF gives no antenna rules, so no antenna repair runs.
#
#   routed_repair REPORT SETUP_TARGET_PS
#     REPORT           router report written after the repair
#     SETUP_TARGET_PS  setup slack to aim for at the slow corner

proc routed_repair {report setup_target} {
    global platform_dir bottom_routing_layer top_routing_layer route_time_limit_s
    global eco_slew_margin_pct hold_buffer_pct
    repair_routed_timing -rounds 3 -setup_margin $setup_target -hold_margin 0 \
        -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
        -repair_args {-skip_last_gasp} \
        -hold_args [list -max_buffer_percent $hold_buffer_pct] \
        -design_args [list -slew_margin $eco_slew_margin_pct] \
        -route_args [list -bottom_routing_layer $bottom_routing_layer \
                          -top_routing_layer $top_routing_layer \
                          -droute_time_limit $route_time_limit_s] \
        -skip_antennas
    detailed_route -check_only -output_drc $report
}
