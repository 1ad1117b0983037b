# ==========================================================================
# route_checks_bad_case.tcl  route_checks.tcl on made-up wiring reports
# ==========================================================================
# The router's check_wiring is replaced by made-up reports: one with a line
# that the hook cannot read and one whose count does not match its lines
# must stop it, and a good one must give its nets.

rename check_wiring {}
source tools/route_checks.tcl
set failures 0

proc expect {label lines count outcome} {
    global failures
    proc check_wiring {} [format {foreach line %s { puts $line }; return %d} [list $lines] $count]
    set stopped [catch {wiring_fault_nets} result]
    if {($outcome eq "stop") != $stopped} {
        puts "FAIL  $label: [expr {$stopped ? "stopped" : "went on"}] ($result)"
        incr failures
    } else {
        puts "PASS  $label: $result"
    }
}

expect "unread line" {"DeadEnd net_a M2 (1.0, 2.0)" "Loop somewhere"} 2 stop
expect "count off"   {"DeadEnd net_a M2 (1.0, 2.0)"} 3 stop
expect "good report" {"DeadEnd net_a M2 (1.0, 2.0)" "DeadEnd net_b M3 (4.0, 5.0)"} 2 go

if {$failures} { error "$failures cases of route_checks.tcl went wrong" }
puts "route_checks.tcl bad cases: all as expected"
