# ==========================================================================
# clock_report.tcl  Clock latency and skew of one corner
# ==========================================================================
# One session for each corner, so that no clock takes another corner's
# latency. The AXI-to-core skew is taken between the mean arrivals at the
# registers of the two clocks.

source flow/cluster/settings.tcl
set corner_tag     [string toupper $::env(CORNER)]
set corner_name    [dict get {SS slow TT typical FF fast} $corner_tag]
set timing_corners [list $corner_name $corner_tag]
source flow/cluster/corners.tcl
set ::clock_tree_built 1
set stage $::env(CLOCK_STAGE)
open_stage $stage

if {[regexp {^(9_route|final)} $stage]} {
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}
prepare_timing

set report_file $reports_dir/clocks_${stage}_[string tolower $corner_tag].rpt
set report [open $report_file w]
puts $report [format "%-12s %9s %9s %9s %9s %9s" clock registers earliest latest mean spread]
set means {}
foreach clock {core_clk axi_clk sns_ref_clk} {
    set found [::clock_arrival::sinks $clock]
    if {![dict exists $found $corner_name]} { error "no register arrivals of $clock at $corner_name" }
    set latencies [dict values [dict get $found $corner_name]]
    set low  [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    dict set means $clock $mean
    puts $report [format "%-12s %9d %9.1f %9.1f %9.1f %9.1f" $clock [llength $latencies] $low $high $mean \
                         [expr {$high - $low}]]
}
puts $report [format "%-12s %9s %9s %9s %9.1f" "axi - core" "" "" "" \
                     [expr {[dict get $means axi_clk] - [dict get $means core_clk]}]]
close $report

with_output_to_variable skew [list report_clock_skew -digits 1]
set channel [open $report_file a]
puts $channel "\n$skew"
close $channel
puts [exec cat $report_file]
