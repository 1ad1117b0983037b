# ==========================================================================
# macro_slew_estimate.tcl  Bank input slews on the global routes
# ==========================================================================

source flow/regfile/settings.tcl
source flow/regfile/corners.tcl
set ::clock_tree_built 1
open_stage 8_groute

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -global_routing

# Slew (the worst corner, the slow one) at every data, address and enable input of the banks,
# against the limit and against the limit less sign-off's extraction
# excess of up to 21% over this estimate
set limit_ps    227.0
set guarded_ps  [expr {$limit_ps / 1.21}]
set total 0
set over 0
set over_guarded 0
set worst 0.0
set worst_pin ""
set bins [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {![regexp {^(wd_in|addr_in|we_in|ce_in)} [[$iterm getMTerm] getName]]} continue
        set slew [get_property [get_pins [$iterm getName]] slew_max]
        incr total
        if {$slew > $limit_ps} { incr over }
        if {$slew > $guarded_ps} { incr over_guarded }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [$iterm getName]
        }
        dict incr bins [expr {int($slew / 20) * 20}]
    }
}
if {$total == 0} {
    error "no bank input pin found"
}

set report [open $reports_dir/macro_slew_groute.rpt w]
puts $report "# bank input slew at SS on the global routes of 8_groute, ps"
puts $report [format "%-36s %8d" "bank input pins" $total]
puts $report [format "%-36s %8d" "over [format %.0f $limit_ps] ps" $over]
puts $report [format "%-36s %8d" "over [format %.0f $guarded_ps] ps" $over_guarded]
puts $report [format "%-36s %8.1f  %s" "worst" $worst $worst_pin]
puts $report "# slew bin (ps)   pins"
foreach bin [lsort -integer [dict keys $bins]] {
    puts $report [format "%4d to %4d      %6d" $bin [expr {$bin + 20}] [dict get $bins $bin]]
}
close $report
