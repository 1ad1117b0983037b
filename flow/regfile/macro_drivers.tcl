# ==========================================================================
# macro_drivers.tcl  One strong buffer at the driver of each bank input
# ==========================================================================
# Sourced by detail_place.tcl before its repairs.
#
# Each write-data bit of a bank comes from a cone (NAND2x1 of two OA332x1)
# whose 13 inputs are the six data registers shared by the same bit of all
# four banks and seven selects of about 256 loads each, so the placer keeps
# the cone by its registers, 100 to 112 um from the west banks' pins. Left
# to the repairs, the 227 ps limit on the macro inputs put a buffer on each
# such net about 38 um from its pin, at the mouth of the west pin channel,
# where the detailed route did not converge (5,493 violations after 20
# iterations); a fence that brought the cones to their banks sent their 13
# inputs across the band instead and overflowed the global route.
#
# The wire alone does not break the limit: on release 1.2's placement the
# estimate put the worst west-bank input at 410 ps behind its NAND2x1, and
# at 166 ps with a BUFx8 placed at that NAND (BUFx12f: 158 ps), 27% under
# the limit, which covers the 21% that sign-off's extraction read above the
# estimate. So each net into a bank's data, address and enable inputs whose
# estimated slew at a bank pin is above the limit less the flow's 20% margin
# (182 ps) gets one such buffer where its driver stands, and keeps the
# topology of release 1.2's routes. The buffers are dont_touch, so that later repairs
# neither size them down nor take them out to buffer the net anew; hold
# repair still pads the nets behind them at the pins.
#
# The layout leaves the step off; MACRO_DRIVERS=1 runs the trial that
# runs/regfile_macro_slew.rst records. On the stitched placement, where the
# step runs, 576 of the 2,112 nets were estimated over 182 ps. The repairs
# that followed rebuffered the others with small inverters (a NAND2x1, an
# INVx2 and an INVx1 into u_bank0.u_ram_high wd_in[62]), the global route
# stage ended at -150.6 ps after its repairs, and its detailed route at
# 50,093 violations after 9 iterations.

set macro_driver_cell BUFx8_ASAP7_75t_R
set macro_driver_slew_ps [expr {227.0 * 0.8}]

proc insert_macro_drivers {} {
    global macro_master macro_driver_cell macro_driver_slew_ps reports_dir
    if {![info exists ::env(MACRO_DRIVERS)] || $::env(MACRO_DRIVERS) ne "1"} {
        puts "macro drivers: none"
        return
    }
    estimate_parasitics -placement
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set seen {}
    set inserted 0
    set skipped_ports 0
    set skipped_strong 0
    set skipped_fast 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $macro_master} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getSigType] eq "CLOCK"} continue
            if {![regexp {^(wd_in|addr_in|we_in|ce_in)} [[$iterm getMTerm] getName]]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                error "[$inst getName]/[[$iterm getMTerm] getName] has no net"
            }
            set name [$net getName]
            if {[dict exists $seen $name]} continue
            dict set seen $name 1
            set worst 0.0
            foreach other [$net getITerms] {
                if {![[[$other getInst] getMaster] isBlock]} continue
                set slew [get_property [get_pins [$other getName]] slew_max]
                if {$slew > $worst} { set worst $slew }
            }
            if {$worst <= $macro_driver_slew_ps} {
                incr skipped_fast
                continue
            }
            if {[llength [$net getBTerms]] > 0} {
                incr skipped_ports
                continue
            }
            set drivers {}
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} { lappend drivers $other }
            }
            if {[llength $drivers] != 1} {
                error "net $name into [$inst getName] has [llength $drivers] drivers"
            }
            set driver [lindex $drivers 0]
            set master [[$driver getInst] getMaster]
            if {[regexp {^BUFx(8|1[026]f?|24)_} [$master getName]]} {
                incr skipped_strong
                continue
            }
            set box [[$driver getInst] getBBox]
            set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
            set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
            set buffer [insert_buffer -buffer_cell $macro_driver_cell -net [get_nets $name] \
                            -location [list $x $y] -buffer_name macro_drv -net_name macro_drv]
            set_dont_touch $buffer
            incr inserted
        }
    }
    if {$inserted == 0} {
        error "no bank input net got a driver buffer"
    }
    set report [open $reports_dir/macro_drivers.rpt w]
    puts $report [format "%-34s %6d" "bank input nets" [dict size $seen]]
    puts $report [format "%-34s %6d" "driver buffers ($macro_driver_cell)" $inserted]
    puts $report [format "%-34s %6d" "estimated at or under [format %.0f $macro_driver_slew_ps] ps" $skipped_fast]
    puts $report [format "%-34s %6d" "driven from a port" $skipped_ports]
    puts $report [format "%-34s %6d" "already a strong buffer" $skipped_strong]
    close $report
    puts "macro drivers: $inserted buffers on [dict size $seen] bank input nets"
}
