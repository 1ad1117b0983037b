# ==========================================================================
# partition_views.tcl  Placed abstract and timing view of the partition
# ==========================================================================
# One session for each corner: with several corners loaded, every view
# takes the slow corner's clock-to-output and hides hold misses at the top.

set platform_dir $::env(PLATFORM_DIR)
set corner       [string toupper $::env(CORNER)]
set views_dir    $::env(VIEWS_DIR)
set lib_dir      $platform_dir/lib/NLDM

set_thread_count $::env(NUM_CORES)

# --------------------------------------------------------------------------
# Libraries of the corner
# --------------------------------------------------------------------------
foreach flavor {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavor}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavor}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_64x256.lib

read_db $::env(PARTITION_DATABASE)

# --------------------------------------------------------------------------
# Constraints of the view
# --------------------------------------------------------------------------
# The clock alone: no driving cell on the clock port, because the model
# would count it into every arc, and no derates, which the top applies to
# the whole instance. Test inputs stay free, so scan arcs are kept.
create_clock -name core_clk -period 1176 [get_ports core_clk]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

write_timing_model -library_name hwd_regfile_[string tolower $corner] \
                   -cell_name hwd_regfile $views_dir/hwd_regfile_[string tolower $corner].lib

# The outline, pins and obstructions do not depend on the corner.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/hwd_regfile.lef
}
