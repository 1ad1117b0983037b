# ==========================================================================
# synth.tcl  Synthesis of one level at the slow corner
# ==========================================================================
set top       $env(DESIGN_NAME)
set out_dir   $env(RESULTS_DIR)
set lib_dir   $env(LIB_DIR)
set threads   $env(NUM_CORES)

set_thread_count $threads

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------
# Standard cells come first because the first library sets the units (ps,
# fF). Every threshold is offered, and the placed report counts the SLVT
# share.
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $env(MACRO_LIBS) {
    read_liberty $macro
}

read_lef $env(TECH_LEF)
foreach lef $env(SC_LEFS) {
    read_lef $lef
}

# Flops without a scan twin, scan flops (swapped in after the floorplan),
# asynchronous flops and latches, and the platform's congested small cells.
set_dont_use {
    DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDFH* SDFL* DHLx* DLLx*
    *x1p*_ASAP7* *xp*_ASAP7*
}

# --------------------------------------------------------------------------
# Sources and rules
# --------------------------------------------------------------------------
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $env(RESET_PORT)

read_rtl -top $top {*}$env(RTL_PARAMETERS) -unit_per_file {*}$env(VERILOG_FILES)
link_design

# A clock gate tied open would otherwise be removed as a buffer.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

read_sdc -read_dir /opt/signoff $env(SDC_FILE)

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------
synthesize -effort medium -stages $out_dir/stages

report_results
report_results            > $out_dir/synth_results.txt
report_cell_usage -flat   > $out_dir/synth_cells.txt
report_estimate           > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_register_record -flat $out_dir/synth_registers.tsv
write_netlist -flat $out_dir/$top.v
