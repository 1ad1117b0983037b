# ==========================================================================
# route_eco_checks.tcl  Readings and verdict of the partition's route ECO stage
# ==========================================================================
# Sourced by route_eco.tcl, and by scripts/route_eco_bad_case.tcl on
# made-up reports and figures.
#
#   router_report REPORT          violation count and the names of the nets
#                                 that a router report gives (every net, its
#                                 supplies too); a missing report stops
#   faulty_nets REPORT            the signal nets of a router report, as
#                                 database handles of the open block
#   eco_verdict REPORT FIGURES    stops unless the report has no violation
#                                 and FIGURES (a dict with slew and cap)
#                                 counts no electrical violator

proc router_report {report} {
    if {![file readable $report]} { error "no router report $report" }
    set channel [open $report]
    set text [read $channel]
    close $channel
    set violations [regexp -all -line {^\s*violation type} $text]
    set names {}
    foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
        if {$name ni $names} { lappend names $name }
    }
    # Every violation names its sources; a report whose entries could
    # not be read must not pass as clean.
    if {[regexp -all -line {^\s*srcs:} $text] != $violations} {
        error "router report $report: $violations violations but\
               [regexp -all -line {^\s*srcs:} $text] source lines"
    }
    return [list $violations $names]
}

proc faulty_nets {report} {
    global block
    set nets {}
    foreach name [lindex [router_report $report] 1] {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "the router report names net $name, which the layout lacks" }
        if {[$net getSigType] in {POWER GROUND}} continue
        if {$net ni $nets} { lappend nets $net }
    }
    return $nets
}

proc eco_verdict {report figures} {
    set violations [lindex [router_report $report] 0]
    set electrical [expr {[dict get $figures slew] + [dict get $figures cap]}]
    if {$violations || $electrical} {
        error "the route ECO stage ends with $violations router violations and\
               $electrical electrical violators"
    }
    return "no router violation and no electrical violator"
}
