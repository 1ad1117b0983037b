# ==========================================================================
# compare_clock_estimate.tcl  Clock arrivals, estimated against extracted
# ==========================================================================
# Usage: the router or openroad, with the cluster flow's environment, and
# SOURCE (estimate or extracted), STAGE (a saved stage with global routes,
# such as 8_groute), ROUTED (the routed stage, such as final) and
# optionally WIRE_RC (a Tcl file of set_layer_rc and set_wire_rc lines read
# after the platform's values) and ESTIMATE (placement or global_routing,
# the default).
# Prints, for each corner, the spine registers' mean core_clk arrival and
# each partition pin's arrival plus the view's insertion, on the global
# routes' estimate of STAGE and on extraction of ROUTED, whose SPEF is
# written to SPEF_OUT if that is set.

source flow/cluster/settings.tcl
source flow/cluster/corners.tcl
set ::clock_tree_built 1

foreach name {SOURCE STAGE ROUTED} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}

proc partition_figures {} {
    global balance_corners timing_corners partition_clock_pin
    set block [ord::get_db_block]
    set figures {}
    foreach corner $balance_corners {
        set insertion [view_insertion \
            $::env(PARTITION_VIEWS)/hwd_regfile_[string tolower [dict get $timing_corners $corner]].lib \
            $partition_clock_pin]
        set mean [mean_clock_arrival core_clk $corner]
        set axi  [mean_clock_arrival axi_clk $corner]
        set row [list $corner [format %.1f $mean] [format %.1f $axi]]
        foreach index {0 1 2 3} {
            set pin [get_pins u_regfile$index/$partition_clock_pin]
            with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
            if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
                error "no core_clk arrival at u_regfile$index ($corner)"
            }
            lappend row [format %.1f [expr {($early + $late) / 2 + $insertion - $mean}]]
        }
        lappend figures $row
    }
    return $figures
}

proc print_figures {label figures} {
    puts [format "%-28s %-5s %9s %9s %9s %9s %9s %9s" $label corner spine_ps axi_ps \
                 rf0_lead rf1_lead rf2_lead rf3_lead]
    foreach row $figures {
        puts [format "%-28s %-5s %9s %9s %9s %9s %9s %9s" "" {*}$row]
    }
}

proc apply_wire_rc {} {
    if {[info exists ::env(WIRE_RC)] && $::env(WIRE_RC) ne ""} {
        source $::env(WIRE_RC)
    }
}

# Estimate on the global routes, or extraction of the routed layout, one
# a session.
if {$::env(SOURCE) eq "estimate"} {
    open_stage $::env(STAGE)
    apply_wire_rc
    set basis [expr {[info exists ::env(ESTIMATE)] ? $::env(ESTIMATE) : "global_routing"}]
    estimate_parasitics -$basis
    print_figures "estimate ($::env(STAGE))" [partition_figures]
    return
}
open_stage $::env(ROUTED)
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
if {[info exists ::env(SPEF_OUT)]} { write_spef $::env(SPEF_OUT) }
print_figures "extracted ($::env(ROUTED))" [partition_figures]
