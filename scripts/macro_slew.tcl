# ==========================================================================
# macro_slew.tcl  Slew at the macros' inputs against their tables' reach
# ==========================================================================
# Reads a routed level as sign-off wrote it (netlist and extracted
# parasitics of the slow corner) and reports, for each input pin of one
# macro cell, the slew at SS against the macro library's default maximum
# transition, which is also where its input tables end. The constraints
# hold those pins to that limit (set_max_transition on the clock that
# times them), so sign-off's electrical check judges them; this report
# gives the count and the worst pins of the one macro, and stops only when
# it cannot read its inputs or finds no macro pin.
#
#   MS_TOP        top cell of the netlist
#   MS_LIBS       Liberty files of the slow corner: cells, macros, blocks
#   MS_MACRO_LIB  the macro's Liberty (its default_max_transition)
#   MS_MACRO      the macro's cell name
#   MS_NETLIST    routed netlist; MS_SPEF its parasitics; MS_SDC constraints
#   MS_REPORT     report file

foreach name {MS_TOP MS_LIBS MS_MACRO_LIB MS_MACRO MS_NETLIST MS_SPEF MS_SDC MS_REPORT} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}
foreach path [concat $::env(MS_LIBS) $::env(MS_NETLIST) $::env(MS_SPEF) $::env(MS_SDC)] {
    if {![file readable $path]} { error "cannot read $path" }
}

# The macro library's limit, in its own time unit.
set channel [open $::env(MS_MACRO_LIB)]
set text [read $channel]
close $channel
if {![regexp {time_unit\s*:\s*"1(ns|ps)"} $text -> unit] ||
    ![regexp {default_max_transition\s*:\s*([0-9.]+)} $text -> limit]} {
    error "no time unit or default_max_transition in $::env(MS_MACRO_LIB)"
}
set limit_ps [expr {$unit eq "ns" ? $limit * 1000.0 : $limit}]

foreach lib $::env(MS_LIBS) { read_liberty $lib }
read_verilog $::env(MS_NETLIST)
link_design $::env(MS_TOP)
read_sdc $::env(MS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(MS_SPEF)

set rows {}
set pins 0
foreach cell [get_cells -filter "ref_name == $::env(MS_MACRO)" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        incr pins
        set slew [get_property $pin slew_max]
        if {$slew > $limit_ps} { lappend rows [list [get_full_name $pin] $slew] }
    }
}
if {$pins == 0} { error "no input pin of $::env(MS_MACRO) found" }

set out [open $::env(MS_REPORT) w]
puts $out [format "%s inputs over %.0f ps at SS: %d of %d" $::env(MS_MACRO) $limit_ps [llength $rows] $pins]
foreach row [lrange [lsort -real -decreasing -index 1 $rows] 0 19] {
    puts $out [format "    %-44s %6.1f ps" {*}$row]
}
close $out
puts [read [open $::env(MS_REPORT)]]
