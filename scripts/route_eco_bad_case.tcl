# ==========================================================================
# route_eco_bad_case.tcl  The route ECO stage's readings on made-up inputs
# ==========================================================================
# Runs under tclsh with a stand-in for the layout database. Made-up router
# reports and figures that must stop the stage's readings or verdict, and
# good ones that must pass, are given in turn.

source flow/regfile/route_eco_checks.tcl
set dir [file join [pwd] build route_eco_bad_case]
file mkdir $dir
set failures 0

# Stand-in block: nets _a and _b are signal nets, VDD a supply.
proc stand_in_block {method name} {
    if {$method ne "findNet"} { error "stand-in block has no $method" }
    if {$name in {_a _b VDD}} { return stand_in_net_$name }
    return NULL
}
foreach {name type} {_a SIGNAL _b SIGNAL VDD POWER} {
    proc stand_in_net_$name {method} [list return $type]
}
set block stand_in_block

proc report {name text} {
    global dir
    set path [file join $dir $name.rpt]
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
    return $path
}

proc expect {label outcome script} {
    global failures
    set stopped [catch {uplevel 1 $script} result]
    if {($outcome eq "stop") != $stopped} {
        puts "FAIL  $label: [expr {$stopped ? "stopped" : "went on"}] ($result)"
        incr failures
    } else {
        puts "PASS  $label: $result"
    }
}

set entry_ab "violation type: Short\n\tsrcs: net:_a net:_b\n\tbbox = (1.0, 2.0) - (1.1, 2.1) on Layer M6\n"
set entry_vdd "violation type: Metal Spacing\n\tsrcs: net:VDD\n\tbbox = (3.0, 4.0) - (3.1, 4.1) on Layer M5\n"
set entry_unknown "violation type: Short\n\tsrcs: net:_z net:_a\n\tbbox = (5.0, 6.0) - (5.1, 6.1) on Layer M4\n"
set entry_no_srcs "violation type: Short\n\tbbox = (7.0, 8.0) - (7.1, 8.1) on Layer M4\n"
set clean [dict create slew 0 cap 0]

expect "missing report"              stop { router_report [file join $dir none.rpt] }
expect "entry without sources"       stop { router_report [report no_srcs $entry_ab$entry_no_srcs] }
expect "net the layout lacks"        stop { faulty_nets [report unknown $entry_unknown] }
expect "faults of signal nets"       go   { set n [llength [faulty_nets [report ab $entry_ab$entry_vdd]]]
                                            if {$n != 2} { error "$n nets, not 2" }; set n }
expect "verdict: supply fault only"  stop { eco_verdict [report vdd $entry_vdd] $clean }
expect "verdict: signal faults"      stop { eco_verdict [report ab2 $entry_ab] $clean }
expect "verdict: slew violator"      stop { eco_verdict [report empty ""] [dict create slew 1 cap 0] }
expect "verdict: capacitance"        stop { eco_verdict [report empty2 ""] [dict create slew 0 cap 2] }
expect "verdict: clean"              go   { eco_verdict [report empty3 ""] $clean }

if {$failures} { error "$failures cases of route_eco_checks.tcl went wrong" }
puts "route_eco_checks.tcl bad cases: all as expected"
