# ==========================================================================
# route_checks.tcl  Router's wiring check for the layout scripts
# ==========================================================================
# Sourced by the top's route ECO stage through ROUTE_CHECKS. laypnr's
# check_wiring lists dead ends, loops and opens that the detailed route's
# own report does not count, one line a fault: KIND NET LAYER (X, Y).

proc wiring_fault_nets {} {
    with_output_to_variable text { set count [check_wiring] }
    set nets {}
    set lines 0
    foreach line [split $text "\n"] {
        if {[regexp {^\s*\[} $line] || [string trim $line] eq ""} continue
        if {![regexp {^\s*(\w+)\s+(\S+)\s+M\d+\s+\(} $line -> kind name]} {
            error "check_wiring printed a line that is not read: $line"
        }
        incr lines
        if {$name ni $nets} { lappend nets $name }
    }
    if {$lines != $count} {
        error "check_wiring counted $count faults and listed $lines"
    }
    return $nets
}
