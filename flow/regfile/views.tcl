# ==========================================================================
# views.tcl  Slow-corner libraries and the stage opener
# ==========================================================================

set_thread_count $::env(NUM_CORES)

set lib_dir $platform_dir/lib/NLDM
foreach flavor $threshold_flavors {
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavor}VT_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}VT_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavor}VT_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavor}VT_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}VT_SS_nldm_220123.lib
}
read_liberty $lib_dir/$macro_master.lib

# Wire values, cells and constraints
proc prepare_timing {} {
    global platform_dir dont_use_cells
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    set_dont_use $dont_use_cells
    read_sdc $::env(SDC_FILE)

    # The flow times shift paths too, so the test inputs are left free
    # here and held only by the sign-off modes.
    unset_case_analysis [get_ports {scan_en test_mode}]
}

proc open_stage {name} {
    global results_dir
    read_db $results_dir/$name.odb
    prepare_timing
}

proc save_stage {name} {
    global results_dir
    write_db  $results_dir/$name.odb
    write_def $results_dir/$name.def
}
