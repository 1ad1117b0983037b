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
    read_liberty -corner $corner $lib_dir/$buffer_master.lib
    read_liberty -corner $corner $::env(SENSOR_VIEWS)/droop_thermal_sensor_[string tolower $tag].lib
    read_liberty -corner $corner $::env(PARTITION_VIEWS)/hwd_regfile_[string tolower $tag].lib
}

# Wire values, cells and constraints. Once the tree is built the SDC reads
# the mean clock arrival, so it is read again after every change of tree.
# The clock wire values serve the tree builder. The estimates of placed and
# routed wires take each layer's values for clock nets too.
proc prepare_timing {} {
    global platform_dir dont_use_cells
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    set_dont_use $dont_use_cells
    read_sdc $::env(SDC_FILE)
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }

    # Shift paths are repaired too, so the test inputs stay free here, and
    # are timed against sns_ref_clk alone where they reach its domain.
    unset_case_analysis [get_ports {scan_en test_mode}]
    set test_inputs [get_ports {scan_en test_mode}]
    set_input_delay -clock sns_ref_clk -add_delay -max 200 $test_inputs
    set_input_delay -clock sns_ref_clk -add_delay -min 0   $test_inputs
    set_false_path -from [get_clocks {core_clk axi_clk}] -through $test_inputs -to [get_clocks sns_ref_clk]
    set_false_path -from [get_clocks sns_ref_clk] -through $test_inputs -to [get_clocks {core_clk axi_clk}]

    # The SDC's bound times the droop alert's wire from the sensor's pin,
    # which has no arc and no arrival, so the timer's check of
    # unconstrained endpoints still counts the synchronizer's first stage,
    # and the stitch stage stops on that. The layout's sessions therefore
    # give the pin a zero arrival, and no hold check, which the
    # synchronizer makes needless; the bound itself stays the SDC's.
    set_input_delay -clock core_clk 0 [get_pins u_sensor/droop_alert]
    set_false_path -hold -from [get_pins u_sensor/droop_alert]
}

# The latest clock tree path of a pin in a timing view, in the view's time
# unit (ps). The tree builder balances the pin against the same figure. A
# view with a tree gives a table by input slew, and its first entry is
# taken, because each partition pin has a strong driver of its own.
proc view_insertion {lib_file pin} {
    set channel [open $lib_file]
    set text [read $channel]
    close $channel
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} { set start [string first "pin($pin)" $text] }
    if {$start < 0} { error "$lib_file has no pin $pin" }
    set end [string first "pin(" $text [expr {$start + 4}]]
    set group [string range $text $start [expr {$end < 0 ? "end" : $end - 1}]]
    if {![regexp {max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\(\"([-0-9.eE]+)[,\"]} $group -> value]} {
        error "$lib_file gives $pin no max_clock_tree_path"
    }
    return $value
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
    set report [open $reports_dir/${prefix}_slack.rpt w]
    foreach {label corner delay} {setup slow max hold fast min} {
        set scene [sta::find_scene $corner]
        puts $report [format "%-6s %-5s worst %8.1f ps  tns %10.1f ps" $label $corner \
            [expr {1e12 * [sta::worst_slack_scene $scene $delay]}] \
            [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $delay]}]]
    }
    close $report
    report_design_area >> $reports_dir/${prefix}_slack.rpt
    report_cell_usage > $reports_dir/${prefix}_cells.rpt
    puts [exec cat $reports_dir/${prefix}_slack.rpt]
}
