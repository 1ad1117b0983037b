# ==========================================================================
# route_eco.tcl  Faults and timing of the routed partition, mended in rounds
# ==========================================================================
# The detailed route of the partition ends with a few dozen faults, most of
# them at the pin edges of the west pair's banks. The stage first repairs
# slew on the extracted wires and routes the changes, then takes in each
# round the signal nets that the router's report names, removes their
# wires, and routes them again globally and in detail. The router then
# also rips up and reroutes sound nets beside a fault: in release 1.1 one
# net into a west bank's write data came out 2.3 times as long (124 to
# 287 um, 70 fF on its NAND2x2), on top of the detours that the detailed
# route had left into those banks, and nothing repaired it (setup +18 ps
# at sign-off). So, once a round leaves no fault, the stage repairs slew,
# capacitance, setup and failing hold on the extracted wires, legalizes the
# placement, routes the changed nets in increments and reads the router's
# report again, until neither faults nor repairs are left or the round
# limit is reached.
#
# Before the first round and after the last the stage prints the worst
# setup (slow corner) and hold (fast corner) slack and the count of slew
# and capacitance violators on extracted wires, and it lists every net
# whose routed length grew by more than half in a round. It stops the flow
# when it ends with router faults or electrical violators.

source flow/regfile/settings.tcl
source flow/regfile/corners.tcl
set ::clock_tree_built 1
open_stage 9_route

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $::env(ROUTE_CORES)
source flow/regfile/route_eco_checks.tcl
source flow/regfile/macro_drivers.tcl
release_macro_nets

# --------------------------------------------------------------------------
# Settings of this stage
# --------------------------------------------------------------------------
# Fault rounds and repair rounds together. A round can end with more
# faults than it began with (the round of 60 nets after the slew repair
# left none in release 1.1 and 443 nets in release 1.2, whose stage adds
# its readings before that repair), so the limit leaves room for several.
set route_eco_rounds      12
# A round removes and routes again the wires of at most this many faulty
# nets. With more, the incremental global route reroutes their neighbours
# around the congestion as well, so the router mends the faults in place
# instead, on the wires as they are.
set eco_reroute_most      100
# Repair rounds among them. Each costs an incremental detailed route.
set eco_repair_rounds     3
# Setup that a repair aims for, on the flow's extraction at the slow
# corner, which reads the worst path about 25 ps later than sign-off. The
# detailed route's detours into the west banks' write data left +14.9 ps
# here (release 1.1); the layouts of release 1.0 had about +98 ps at
# sign-off. A round may lose the setup loss below before a repair is
# called.
set eco_setup_target_ps  70.0
set eco_setup_loss_ps     3.0
# A net is listed as grown when a round made it this much longer, and by
# at least the length below.
set eco_growth_ratio      1.5
set eco_growth_least_um   20.0

# --------------------------------------------------------------------------
# Figures
# --------------------------------------------------------------------------
proc extract {} {
    global platform_dir
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
}

proc violators {kind} {
    with_output_to_variable text { report_check_types -$kind -violators -digits 1 }
    return [regexp -all -line {\(VIOLATED\)$} $text]
}

# Slack in ps (the SDC's unit), slew and capacitance violators at both corners.
proc figures {label} {
    extract
    set figures [dict create \
        setup [worst_slack -max -corner slow] \
        hold  [worst_slack -min -corner fast] \
        slew  [violators max_slew] \
        cap   [violators max_capacitance]]
    puts [format "route ECO %s: setup %+.1f ps (slow), hold %+.1f ps (fast), %d slew and %d capacitance violators on extracted wires" \
              $label [dict get $figures setup] [dict get $figures hold] \
              [dict get $figures slew] [dict get $figures cap]]
    return $figures
}

# Routed length of each signal net, in um.
proc wire_lengths {} {
    global block dbu
    set lengths [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        dict set lengths [$net getName] [expr {[$wire getLength] / double($dbu)}]
    }
    return $lengths
}

proc report_growth {label before} {
    global eco_growth_ratio eco_growth_least_um
    set grown {}
    dict for {name length} [wire_lengths] {
        if {![dict exists $before $name]} continue
        set old [dict get $before $name]
        if {$length > $old * $eco_growth_ratio && $length - $old > $eco_growth_least_um} {
            lappend grown [list $name $old $length]
        }
    }
    puts "route ECO $label: [llength $grown] nets grew by over half"
    foreach row [lsort -real -decreasing -index 2 $grown] {
        puts [format "    %-24s %7.1f um -> %7.1f um" {*}$row]
    }
}

# --------------------------------------------------------------------------
# Routing steps
# --------------------------------------------------------------------------
proc route_changes {report} {
    global bottom_routing_layer top_routing_layer route_time_limit_s
    detailed_route -output_drc $report \
                   -bottom_routing_layer $bottom_routing_layer \
                   -top_routing_layer $top_routing_layer \
                   -droute_time_limit $route_time_limit_s \
                   -verbose 1
}

# The repair of a round comes from the hook that ROUTE_REPAIR names:
# routed_repair REPORT SETUP_TARGET_PS extracts the routed layout, repairs
# slew, capacitance, setup and failing hold there, legalizes the changed
# cells, routes them in increments, keeps only rounds that gain, and writes
# the router's report of the result. The clock tree stays as built.
if {![info exists ::env(ROUTE_REPAIR)]} { error "ROUTE_REPAIR is not set" }
source $::env(ROUTE_REPAIR)

# --------------------------------------------------------------------------
# Rounds
# --------------------------------------------------------------------------
set first [figures "before the first round"]
set setup_target [expr {max($eco_setup_target_ps, $setup_margin_ps)}]
puts [format "route ECO: setup target %+.1f ps" $setup_target]

# Slew first: a long net can exceed the slew limit on extracted wires
# that the global routes met with 20% in hand (a BUFx3 into a bank's write
# data pin 76 um away read 0.340 ns against 0.32 at sign-off). Design
# repair runs on the extracted wires and its changes are routed in
# increments; the fault rounds follow. The router's repair of timing comes
# only once the layout has no fault, so that its own routes, which stop
# after a few rounds, start from a clean layout.
set report $reports_dir/route_drc.rpt
set rounds 0
set repairs 0
if {[dict get $first slew] + [dict get $first cap] > 0} {
    incr rounds
    puts "route ECO round $rounds: design repair of slew and capacitance"
    set lengths [wire_lengths]
    global_route -start_incremental
    repair_design -slew_margin $eco_slew_margin_pct
    detailed_placement
    global_route -end_incremental
    set report $reports_dir/route_eco_$rounds.rpt
    route_changes $report
    report_growth "round $rounds" $lengths
    # The wires are extracted before the first fault round, as release
    # 1.1's stage did. On release 1.2's routed partition the same 60-net
    # fault round then ended with no fault, and without this extraction
    # with 443 faulty nets (runs/regfile_route_eco.rst, section 6).
    extract
}

while {1} {
    set nets [faulty_nets $report]
    if {[llength $nets]} {
        if {$rounds >= $route_eco_rounds} break
        incr rounds
        set lengths [wire_lengths]
        if {[llength $nets] > $eco_reroute_most} {
            puts "route ECO round $rounds: [llength $nets] nets with router faults, mended in place"
        } else {
            puts "route ECO round $rounds: [llength $nets] nets with router faults, routed again"
            global_route -start_incremental
            foreach net $nets {
                if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            }
            global_route -end_incremental
        }
        set report $reports_dir/route_eco_$rounds.rpt
        route_changes $report
        report_growth "round $rounds" $lengths
        continue
    }
    set now [figures "after round $rounds, no router fault"]
    if {[dict get $now slew] + [dict get $now cap] == 0 &&
        [dict get $now setup] >= $setup_target - $eco_setup_loss_ps &&
        [dict get $now hold] >= 0} break
    if {$repairs >= $eco_repair_rounds || $rounds >= $route_eco_rounds} {
        puts "route ECO: round limit reached ($rounds rounds, $repairs repairs)"
        break
    }
    incr rounds
    incr repairs
    puts "route ECO round $rounds: repair $repairs on extracted wires"
    set lengths [wire_lengths]
    set report $reports_dir/route_eco_$rounds.rpt
    routed_repair $report $setup_target
    report_growth "round $rounds" $lengths
}

# Every cell on a legal site, and the router's report of the whole layout
# read again.
check_placement -verbose
set report $reports_dir/route_eco_check.rpt
detailed_route -check_only -output_drc $report
set left [llength [faulty_nets $report]]
set last [figures "after the last round"]
puts "route ECO: $left nets with router faults after $rounds rounds, $repairs of them repairs"
if {[catch {eco_verdict $report $last} verdict]} {
    write_db  $results_dir/9_eco_failed.odb
    write_def $results_dir/9_eco_failed.def
    error $verdict
}
puts "route ECO: $verdict"

save_stage 9_eco
