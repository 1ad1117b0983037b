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
read_liberty $lib_dir/$buffer_master.lib
read_liberty $::env(SENSOR_LIB)
read_liberty $::env(PARTITION_LIB)

# Wire values, cell choice and constraints, once the design is loaded.
proc prepare_timing {} {
    global platform_dir dont_use_cells
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    set_dont_use $dont_use_cells
    read_sdc $::env(SDC_FILE)

    # The flow times shift paths too, so the test inputs are left free
    # here and held only by the sign-off modes.
    unset_case_analysis [get_ports {scan_en test_mode}]

    # Free test inputs also reach the reference domain, whose clock has no
    # common period with core_clk. There they are timed against
    # sns_ref_clk alone, as they are in shift, where all clocks are equal.
    set test_inputs [get_ports {scan_en test_mode}]
    set_input_delay -clock sns_ref_clk -add_delay -max 200 $test_inputs
    set_input_delay -clock sns_ref_clk -add_delay -min 0   $test_inputs
    set_false_path -from [get_clocks {core_clk axi_clk}] -through $test_inputs -to [get_clocks sns_ref_clk]
    set_false_path -from [get_clocks sns_ref_clk] -through $test_inputs -to [get_clocks {core_clk axi_clk}]

    # The sensor's droop alert gets a zero arrival here, as in the layout's
    # sessions (corners.tcl), so that the synchronizer's first stage counts
    # as constrained. Sign-off, flat timing and the hand-off SDC time the
    # bounded path from the pin by the SDC's set_max_delay alone.
    set_input_delay -clock core_clk 0 [get_pins u_sensor/droop_alert]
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
