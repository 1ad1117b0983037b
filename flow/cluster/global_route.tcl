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
# Partition branches
# --------------------------------------------------------------------------
# The global routes move the partitions' arrivals against the spine's by
# tens of ps, because each branch ends in a wire into a heavy pin. The
# branches get delay buffers at their feet again, routed in increments.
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
set balance_parasitics {-global_routing}
source flow/cluster/clock_balance.tcl
estimate_parasitics -global_routing

# The new cells are routed in increments, with the foot free meanwhile.
proc balance_before_insert {} {
    global balance_foot
    $balance_foot setDoNotTouch 0
    [[$balance_foot findITerm Y] getNet] setDoNotTouch 0
    global_route -start_incremental
}
proc balance_after_insert {} {
    global balance_foot
    global_route -end_incremental
    $balance_foot setDoNotTouch 1
    [[$balance_foot findITerm Y] getNet] setDoNotTouch 1
}

foreach iterm $partition_pins {
    set name [[$iterm getInst] getName]
    set balance_foot [$block findInst ${name}_clock_foot]
    if {$balance_foot eq "NULL"} { error "no clock branch for $name" }
    balance_branch $iterm $balance_foot ${name}_clock_groute_delay
}

# Repair must leave the new delays as they are.
foreach inst [$block getInsts] {
    if {[string match u_regfile*_clock_groute_delay_* [$inst getName]]} {
        $inst setDoNotTouch 1
        [[$inst findITerm Y] getNet] setDoNotTouch 1
    }
}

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
