# ==========================================================================
# corners.tcl  Libraries by corner and the stage opener
# ==========================================================================
# A session loads the corners named in timing_corners (corner name and
# library tag), slow and fast unless the caller set others.

set_thread_count $::env(NUM_CORES)

if {![info exists timing_corners]} {
    set timing_corners {slow SS fast FF}
}

set lib_dir $platform_dir/lib/NLDM
define_corners {*}[dict keys $timing_corners]
dict for {corner tag} $timing_corners {
    foreach flavor $threshold_flavors {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${flavor}VT_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${flavor}VT_${tag}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${flavor}VT_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${flavor}VT_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${flavor}VT_${tag}_nldm_220123.lib
    }
    read_liberty -corner $corner $lib_dir/$macro_master.lib
}

# Wire values, cells and constraints. Once the tree is built the SDC reads
# the mean clock arrival, so it is read again after every change of tree.
proc prepare_timing {} {
    global platform_dir dont_use_cells
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    set_dont_use $dont_use_cells
    read_sdc $::env(SDC_FILE)
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }

    # Shift paths are repaired too, so the test inputs stay free here.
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

# Setup at the slow corner, hold at the fast one, and the worst of both.
proc report_stage {prefix} {
    global reports_dir
    report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} \
                  -digits 1 > $reports_dir/${prefix}_setup_paths.rpt
    report_checks -path_delay min -corner fast -group_path_count 20 -fields {slew cap fanout} \
                  -digits 1 > $reports_dir/${prefix}_hold_paths.rpt
    report_wns -max -digits 1 > $reports_dir/${prefix}_slack.rpt
    report_tns -max -digits 1 >> $reports_dir/${prefix}_slack.rpt
    report_wns -min -digits 1 >> $reports_dir/${prefix}_slack.rpt
    report_tns -min -digits 1 >> $reports_dir/${prefix}_slack.rpt
    report_clock_skew -digits 1 >> $reports_dir/${prefix}_slack.rpt
    report_design_area >> $reports_dir/${prefix}_slack.rpt
    report_cell_usage > $reports_dir/${prefix}_cells.rpt
    report_wns -max -digits 1
    report_tns -max -digits 1
    report_wns -min -digits 1
    report_tns -min -digits 1
    report_design_area
}
