# ==========================================================================
# groute_repair.tcl  Design repair of the partition's global route stage
# ==========================================================================
# Sourced by flow/regfile/global_route.tcl through GROUTE_REPAIR. The
# stage keeps a share of each slew limit in hand on the global routes; the
# constraints' 227 ps limit on core_clk is already tighter than the cells'
# own 320 ps less that share, and laypnr's repair_design takes no margin
# off such a limit with -spare_tight_limits.
#
#   groute_design_repair MARGIN_PCT

proc groute_design_repair {margin_pct} {
    repair_design -slew_margin $margin_pct -spare_tight_limits
}
