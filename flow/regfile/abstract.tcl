# ==========================================================================
# abstract.tcl  Hand-off LEF and Liberty of one corner
# ==========================================================================

source flow/regfile/settings.tcl
set corner $::env(VIEW_CORNER)
set timing_corners [list $corner $corner]
source flow/regfile/corners.tcl
set ::clock_tree_built 1
open_stage final

set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/hwd_regfile_$corner.spef
read_spef $views_dir/hwd_regfile_$corner.spef

write_timing_model -library_name hwd_regfile_$corner -cell_name $design \
                   $views_dir/hwd_regfile_$corner.lib

# Outline, pins and netlist do not depend on the corner, so the slow
# session writes them. Fill and taps have no function and stay out.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/hwd_regfile.lef

    set physical_cells [list $tap_master]
    foreach cell $fill_cells {
        foreach flavor $threshold_flavors {
            lappend physical_cells [regsub {_R$} $cell _$flavor]
        }
    }
    write_verilog -remove_cells $physical_cells $views_dir/hwd_regfile.v
}
