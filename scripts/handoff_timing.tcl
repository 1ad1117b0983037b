# ==========================================================================
# handoff_timing.tcl  Worst slack of a hand-off netlist under one SDC
# ==========================================================================
# Both corners share one session, as in the flow, so that the constraints
# pick the same reference register as when the hand-off SDC was written.
# Times are in ps, the Liberty unit.

proc input_file {name} {
    if {![info exists ::env($name)]} { error "$name is not set" }
    set path $::env($name)
    if {![file isfile $path] || ![file readable $path]} { error "$name: $path is missing" }
    return $path
}

proc input_files {name} {
    if {![info exists ::env($name)] || ![llength $::env($name)]} { error "$name is not set" }
    foreach path $::env($name) {
        if {![file isfile $path] || ![file readable $path]} { error "$name: $path is missing" }
    }
    return $::env($name)
}

if {[catch {

# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------
set top        $::env(TIMING_TOP)
set netlist    [input_file TIMING_NETLIST]
set sdc        [input_file TIMING_SDC]
set lefs       [input_files TIMING_LEFS]
set spef_slow  [input_file TIMING_SPEF_SS]
set spef_fast  [input_file TIMING_SPEF_FF]
set libs_slow  [input_files TIMING_LIBS_SS]
set libs_fast  [input_files TIMING_LIBS_FF]
set blocks     [expr {[info exists ::env(TIMING_BLOCKS)] ? $::env(TIMING_BLOCKS) : {}}]
set report     $::env(TIMING_REPORT)
file mkdir [file dirname $report]

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------
# The LEFs mark the blocks, which the constraints leave out of the mean
# clock arrival. The Liberty files come before the netlist, so that each
# block instance takes its timing view rather than its module.
define_corners slow fast
foreach lef $lefs { read_lef $lef }
foreach lib $libs_slow { read_liberty -corner slow $lib }
foreach lib $libs_fast { read_liberty -corner fast $lib }
read_verilog $netlist
link_design $top

foreach block $blocks {
    set cells [get_cells -quiet -filter "ref_name == $block" *]
    if {![llength $cells]} { error "$top holds no instance of $block" }
    foreach cell $cells {
        if {[get_property $cell is_hierarchical]} {
            error "[get_full_name $cell] is linked to its module, not to its timing view"
        }
    }
}

read_spef -corner slow $spef_slow
read_spef -corner fast $spef_fast

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# --------------------------------------------------------------------------
# Figures
# --------------------------------------------------------------------------
# Setup at the slow corner and hold at the fast one, over all paths, from
# the inputs and to the outputs.
set channel [open $report.new w]
puts $channel "# $top  $netlist  $sdc"
foreach {check side scene} {setup max slow hold min fast} {
    foreach {group arguments} [list all {} inputs [list -from [all_inputs]] outputs [list -to [all_outputs]]] {
        set paths [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack {*}$arguments]
        if {![llength $paths]} {
            puts $channel [format "%-6s %-8s %-5s %12s" $check $group $scene none]
            continue
        }
        set path [lindex $paths 0]
        puts $channel [format "%-6s %-8s %-5s %12.3f  %s -> %s" $check $group $scene [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
puts $channel "TIMING FIGURES DONE"
close $channel
file rename -force $report.new $report

} message]} {
    puts stderr "ERROR: $message"
    exit 3
}
