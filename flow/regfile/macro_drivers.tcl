# ==========================================================================
# macro_drivers.tcl  Bank input nets held, with strong drivers
# ==========================================================================
# Sourced by place.tcl around its global placement, and by route_eco.tcl.
#
# Each write-data bit of a bank comes from a cone (NAND2 of two OA332)
# whose inputs are the six data registers shared by the same bit of all
# four banks, so the cone stays by its registers, 100 to 112 um from the
# west banks' pins. Left to the repairs, the 227 ps limit on the macro
# inputs put one or two buffers on each such net at the mouths of the west
# pin channel, and the detailed route never converged there.
#
# The wire alone does not break the limit: a strong buffer at the cone
# drives 110 um within it. So the bank input nets are held (dont_touch)
# from the global placement's repair, which then only sizes their drivers,
# and after the global placement each net estimated above
# macro_driver_slew_ps gets one buffer where its driver stands. The
# routes keep the topology that release 1.2's did. The nets stay held up
# to the route ECO stage, which repairs on the extracted wires whatever
# is still over the limit.

# Bank input nets with a cell driver
proc macro_input_nets {} {
    global macro_master
    set block [ord::get_db_block]
    set nets {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $macro_master} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            if {![regexp {^(wd_in|addr_in|we_in|ce_in)} [[$iterm getMTerm] getName]]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                error "[$inst getName]/[[$iterm getMTerm] getName] has no net"
            }
            if {[llength [$net getBTerms]] > 0} continue
            dict set nets [$net getName] 1
        }
    }
    if {[dict size $nets] == 0} {
        error "no bank input net found"
    }
    dict keys $nets
}

proc hold_macro_nets {} {
    set names [macro_input_nets]
    foreach name $names { set_dont_touch [get_nets $name] }
    puts "macro drivers: [llength $names] bank input nets held"
}

proc release_macro_nets {} {
    set names [macro_input_nets]
    foreach name $names { unset_dont_touch [get_nets $name] }
    puts "macro drivers: [llength $names] bank input nets released"
}

proc insert_macro_drivers {} {
    global macro_master macro_driver_cell macro_driver_slew_ps reports_dir
    release_macro_nets
    estimate_parasitics -placement
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set seen {}
    set inserted 0
    set fast 0
    set strong 0
    foreach name [macro_input_nets] {
        set net [$block findNet $name]
        set drivers {}
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend drivers $iterm }
            if {![[[$iterm getInst] getMaster] isBlock]} continue
            set slew [get_property [get_pins [$iterm getName]] slew_max]
            if {$slew > $worst} { set worst $slew }
        }
        if {[llength $drivers] != 1} {
            error "net $name has [llength $drivers] drivers"
        }
        if {$worst <= $macro_driver_slew_ps} {
            incr fast
            continue
        }
        set driver [lindex $drivers 0]
        if {[regexp {^BUFx(8|1[026]f?|24)_} [[[$driver getInst] getMaster] getName]]} {
            incr strong
            continue
        }
        lassign [$driver getAvgXY] found x y
        if {!$found} {
            error "driver of net $name has no place"
        }
        set buffer [insert_buffer -buffer_cell $macro_driver_cell -net [get_nets $name] \
                        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                        -buffer_name macro_drv -net_name macro_drv]
        set_dont_touch $buffer
        incr inserted
    }
    hold_macro_nets

    set report [open $reports_dir/macro_drivers.rpt w]
    puts $report [format "%-40s %6d" "bank input nets" [expr {$inserted + $fast + $strong}]]
    puts $report [format "%-40s %6d" "buffered ($macro_driver_cell)" $inserted]
    puts $report [format "%-40s %6d" "estimated at or under [format %.0f $macro_driver_slew_ps] ps" $fast]
    puts $report [format "%-40s %6d" "already a strong buffer" $strong]
    close $report
    puts "macro drivers: $inserted buffers"
}
