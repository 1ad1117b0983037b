# ==========================================================================
# macro_pin_hpwl.tcl  Half-perimeter of the nets into the bank macros
# ==========================================================================
# Run in openroad on a placed or routed DEF of the partition (HPWL_DEF).
# For each bank macro it prints, over the nets on its 256 write-data pins,
# the mean half-perimeter of the net's pins, the number of nets over
# HPWL_FAR_UM (default 80 um), and the mean distance from the net's driver
# to the macro pin; then the same for the address, enable and write-enable
# pins together. Writes the table to HPWL_REPORT. Stops when a macro does
# not have its 256 write-data nets.

foreach name {PLATFORM_DIR HPWL_DEF HPWL_REPORT} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}
set far_um [expr {[info exists ::env(HPWL_FAR_UM)] ? $::env(HPWL_FAR_UM) : 80.0}]
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_64x256.lef
read_def $::env(HPWL_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc net_figures {iterm} {
    global dbu
    set net [$iterm getNet]
    if {$net eq "NULL"} { return {} }
    set xs {}
    set ys {}
    set driver ""
    foreach other [$net getITerms] {
        set box [$other getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
        if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return {} }
    set hpwl [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    set pin [$iterm getBBox]
    set from [$driver getBBox]
    set distance [expr {(abs([$pin xCenter] - [$from xCenter]) + abs([$pin yCenter] - [$from yCenter])) / double($dbu)}]
    list $hpwl $distance
}

set rows {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} continue
    set data {}
    set control {}
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[string match wd_in* $pin]} {
            set figures [net_figures $iterm]
            if {[llength $figures]} { lappend data $figures }
        } elseif {[regexp {^(addr_in|ce_in|we_in)} $pin]} {
            set figures [net_figures $iterm]
            if {[llength $figures]} { lappend control $figures }
        }
    }
    if {[llength $data] != 256} { error "[$inst getName]: [llength $data] driven write-data nets, not 256" }
    foreach {kind list} [list data $data control $control] {
        set hpwl 0.0
        set distance 0.0
        set far 0
        foreach pair $list {
            lassign $pair h d
            set hpwl [expr {$hpwl + $h}]
            set distance [expr {$distance + $d}]
            if {$h > $far_um} { incr far }
        }
        set count [llength $list]
        lappend rows [format "%-28s %-8s %5d %10.1f %8d %12.1f" [$inst getName] $kind $count \
                          [expr {$hpwl / $count}] $far [expr {$distance / $count}]]
    }
}
set channel [open $::env(HPWL_REPORT) w]
puts $channel "# nets into the bank macros of $::env(HPWL_DEF); lengths in um"
puts $channel [format "%-28s %-8s %5s %10s %8s %12s" macro pins nets mean_hpwl over_$far_um driver_dist]
foreach row $rows { puts $channel $row }
close $channel
puts [exec cat $::env(HPWL_REPORT)]
