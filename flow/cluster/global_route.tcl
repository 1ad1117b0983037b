# ==========================================================================
# global_route.tcl  Global route and repair on its wires
# ==========================================================================

source flow/cluster/settings.tcl
source flow/cluster/corners.tcl
set ::clock_tree_built 1
open_stage 7_cts

# Signals up to M7, which is all that crosses the partitions. The sensor's
# halo is closed on M1 to M4 by the floorplan's obstructions.
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer -clock $clock_layers
# Every wire from south to north crosses the sensor's halo on M5 to M7, and
# the router left its violations over the sensor and at the halo's edges,
# where the wires change layers. Those layers are derated over the halo,
# so that the global routes spread to the strips beside it.
set sensor_box [[ord::get_db_block] findInst u_sensor]
set sensor_box [$sensor_box getBBox]
set halo_dbu [expr {round(($sensor_halo_um + $halo_route_margin_um) * [[ord::get_db_block] getDbUnitsPerMicron])}]
set halo_area [lmap value [list [expr {[$sensor_box xMin] - $halo_dbu}] [expr {[$sensor_box yMin] - $halo_dbu}] \
                                [expr {[$sensor_box xMax] + $halo_dbu}] [expr {[$sensor_box yMax] + $halo_dbu}]] \
                   { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }]
foreach layer $halo_route_layers {
    set_global_routing_region_adjustment $halo_area -layer $layer -adjustment $halo_route_adjustment
}

global_route -verbose \
             -congestion_report_file $reports_dir/route_congestion.rpt

# --------------------------------------------------------------------------
# Clock balance on the global routes
# --------------------------------------------------------------------------
# The global routes move the partitions' arrivals against the spine's by
# tens of ps, because each branch ends in a wire into a heavy pin, so the
# register tree's root, the branches and axi_clk are balanced again here,
# with the new cells routed in increments. With the platform's wire values
# the estimate put the spine registers 30 ps (SS) and 22 ps (FF) later than
# extraction of the routed top, and the clock lead was lost after routing.
# The clock wires' values fitted to that extraction (clock_wire_rc.tcl)
# hold for the balance alone.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set partition_pins {}
set partition_insertion {}
foreach index {0 1 2 3} {
    lappend partition_pins [[$block findInst u_regfile$index] findITerm $partition_clock_pin]
}
foreach corner $balance_corners {
    dict set partition_insertion $corner [view_insertion \
        $::env(PARTITION_VIEWS)/hwd_regfile_[string tolower [dict get $timing_corners $corner]].lib \
        $partition_clock_pin]
}
source flow/cluster/clock_wire_rc.tcl
set balance_parasitics {-global_routing}
source flow/cluster/clock_balance.tcl
estimate_parasitics -global_routing

# The hand-built clock cells are free while new cells go in, and kept
# from repair again afterwards.
set hand_built {^(u_regfile\d_clock_|core_clk_(groute_)?delay_|axi_clk_(groute_)?delay_)}
proc hold_hand_built {state} {
    global hand_built
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp $hand_built [$inst getName]]} continue
        $inst setDoNotTouch $state
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch $state }
        }
    }
}
proc balance_before_insert {} {
    hold_hand_built 0
    global_route -start_incremental
}
proc balance_after_insert {} {
    global_route -end_incremental
    hold_hand_built 1
}

set port_box [[$block findBTerm core_clk] getBBox]
set tree_root [get_pins -of_objects [get_nets core_clk] -filter "direction == input"]
set tree_root [lindex [lsearch -all -inline -not -glob [lmap pin $tree_root { get_full_name $pin }] u_regfile*_clock_foot/*] 0]
balance_root {-load_pins [get_pins $tree_root]} [$port_box xMin] [expr {4 * $dbu}] core_clk_groute_delay

foreach iterm $partition_pins {
    set name [[$iterm getInst] getName]
    set foot [$block findInst ${name}_clock_foot]
    if {$foot eq "NULL"} { error "no clock branch for $name" }
    balance_branch $iterm $foot ${name}_clock_groute_delay
}

set axi_port_box [[$block findBTerm axi_clk] getBBox]
balance_axi [$axi_port_box xMin] [expr {2 * $dbu}] axi_clk_groute_delay
hold_hand_built 1

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------
prepare_timing
estimate_parasitics -global_routing
report_stage groute_before

# The partition's timing view times a path from the spine by its whole
# length, so the spine's share of an inner-edge input budget goes unheld,
# and the release grant into u_regfile3 took 533 ps of its 500. For repair
# alone, each path from a spine register to an inner-edge input is held to
# the budget less the spread of the spine registers' clock arrivals about
# the partition's mean. The later stages read the constraints as written.
# The test ports' chains into the partitions are held alike, from the
# top's scan inputs. Their delay counts from the reference register's clock
# arrival, so the spine's mean latency at SS is added to that limit.
set spine_clock_pins {}
foreach pin [all_registers -clock_pins] {
    if {![string match u_regfile* [get_full_name $pin]]} { lappend spine_clock_pins $pin }
}
set inner_inputs [get_pins -filter "direction == input" \
    [concat {*}[lmap index {0 1 2 3} { list u_regfile$index/lnch_* u_regfile$index/rel_ready }]]]
set_max_delay -ignore_clock_latency [expr {$inner_input_budget_ps - $inner_budget_clock_margin_ps}] \
              -from $spine_clock_pins -to $inner_inputs
set_max_delay -ignore_clock_latency \
              [expr {[mean_clock_arrival core_clk slow] + $inner_input_budget_ps - $inner_budget_clock_margin_ps}] \
              -from [get_ports scan_in*] -to [get_pins u_regfile*/scan_in*]

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin_ps
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_pct
set_dont_use $hold_delay_cells
detailed_placement
global_route -end_incremental
global_connect
check_placement -verbose

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------
estimate_parasitics -global_routing
report_stage groute

save_stage 8_groute
