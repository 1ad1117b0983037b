# ==========================================================================
# final.tcl  Fill, final database and routed timing
# ==========================================================================

source flow/regfile/settings.tcl
# The stage ends by picking the port budgets' reference register, and
# sign-off checks the budgets at the typical corner as well as the slow
# and fast ones, so the pick weighs all three.
set timing_corners {slow SS typical TT fast FF}
source flow/regfile/corners.tcl
set ::clock_tree_built 1
open_stage 9_eco

# --------------------------------------------------------------------------
# Fill
# --------------------------------------------------------------------------
# Each threshold flavor has its own implant, so every gap takes a filler
# of its neighbours' flavor.
set fillers {}
foreach cell $fill_cells {
    foreach flavor $threshold_flavors {
        lappend fillers [regsub {_R$} $cell _$flavor]
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

# DEF has no soft partial blockage, and readers refuse one. The placement
# blockages served placement only, so they are removed.
foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
}

# Extraction drops the router's patches, so the database is written first.
save_stage final
write_verilog $results_dir/final.v

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------
detailed_route -check_only -output_drc $reports_dir/final_drc.rpt \
               -bottom_routing_layer $bottom_routing_layer \
               -top_routing_layer $top_routing_layer
check_power_grid -net VDD
check_power_grid -net VSS

# --------------------------------------------------------------------------
# Routed timing
# --------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/final.spef
read_spef $results_dir/final.spef
report_stage final

# The clock tree stage's reference register served the layout's sessions.
# Between that tree's estimate and the extracted wires the mean arrival
# moved (6.9 ps in release 1.3's layout, which failed sign-off's budget
# check), so the register is picked again here, once, on the extracted
# layout, and every session after the layout reads it: views, hand-off
# and sign-off.
write_clock_reference $results_dir/clock_reference.tcl core_clk flow/regfile/final.tcl
