# ==========================================================================
# flat_timing.tcl  Flat timing of the top and every partition copy
# ==========================================================================
# One session for each mode and corner, so that no clock takes another
# corner's latency. Times are in ps, the Liberty unit.

proc input_file {name} {
    if {![info exists ::env($name)]} { error "$name is not set" }
    set path $::env($name)
    if {![file isfile $path] || ![file readable $path]} { error "$name: $path is missing" }
    return $path
}

# The pins at which a boundary pin is timed. A top port that lies on the
# pin stands for the pin itself. Elsewhere they are the leaf pins inside the
# copy that drive (output) or load (input) its net.
proc timing_pins {boundary copy direction on_pin} {
    set found {}
    set pins [$boundary connected_pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {$on_pin} {
            if {[$pin is_top_level_port]} { lappend found $pin }
            continue
        }
        if {![$pin is_leaf] || ![string match "$copy/*" [get_full_name $pin]]} continue
        if {($direction eq "input" && [$pin is_load]) || ($direction eq "output" && [$pin is_driver])} {
            lappend found $pin
        }
    }
    $pins finish
    return $found
}

# The text of a constraint file with each file that it sources in place, so
# that later settings come later, as the timer reads them.
proc constraint_text {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set expanded ""
    foreach line [split $text \n] {
        if {[regexp {^\s*source \[file join \[file dirname \[info script\]\] (\S+)\]} $line -> name]} {
            append expanded [constraint_text [file join [file dirname $file] $name]]
        } else {
            append expanded $line \n
        }
    }
    return $expanded
}

# A driver whose net reaches a cell input or an output port.
proc has_load {driver} {
    set pins [$driver connected_pin_iterator]
    set loaded 0
    while {[$pins has_next]} {
        set pin [$pins next]
        if {([$pin is_leaf] || [$pin is_top_level_port]) && [$pin is_load]} { set loaded 1 }
    }
    $pins finish
    return $loaded
}

# Mean early and late rising clock arrival at the edge-triggered registers
# of a clock whose names pass the filter.
proc mean_latency {clock filter} {
    set early 0.0
    set late 0.0
    set count 0
    foreach pin [all_registers -edge_triggered -clock_pins -rise_clock $clock] {
        if {![{*}$filter [get_full_name $pin]]} continue
        set pin_late  [get_property $pin arrival_max_rise]
        set pin_early [get_property $pin arrival_min_rise]
        if {![finite $pin_late] || ![finite $pin_early]} continue
        set early [expr {$early + $pin_early}]
        set late  [expr {$late + $pin_late}]
        incr count
    }
    if {$count == 0} { error "no register of $clock passes $filter" }
    list [expr {$early / $count}] [expr {$late / $count}] $count
}

proc finite {value} { expr {[string is double -strict $value] && abs($value) < 1e6} }
proc in_copy {copy name} { string match "$copy/*" $name }
proc anywhere {name} { return 1 }
proc in_spine {copies name} {
    foreach copy $copies { if {[string match "$copy/*" $name]} { return 0 } }
    return 1
}

# A miss listed in the pending list (FLAT_PENDING, by default
# signoff/pending) as flat_timing_MODE_CORNER.ITEM stays OPEN and does not
# fail the check; a listed item that passes fails, so that its row is
# removed once the miss is mended. ITEM is annotation, setup, hold, skew
# or COPY/GROUP/CHECK, and may hold *.
set verdicts {}
set pending {}
set pending_file [expr {[info exists ::env(FLAT_PENDING)] ? $::env(FLAT_PENDING) : "signoff/pending"}]
if {[file exists $pending_file]} {
    set channel [open $pending_file]
    foreach line [split [read $channel] "\n"] {
        if {[regexp "^flat_timing_$::env(FLAT_MODE)_$::env(FLAT_CORNER)\\.(\\S+)\\s+\\S" $line -> item]} {
            lappend pending $item
        }
    }
    close $channel
}
proc judge {passed item} {
    set listed 0
    foreach pattern $::pending {
        if {[string match $pattern $item]} { set listed 1 }
    }
    if {$listed && $passed} {
        lappend ::verdicts 0
        return "listed-as-pending-but-passes FAIL"
    } elseif {$listed} {
        lappend ::verdicts open
        return OPEN
    }
    lappend ::verdicts $passed
    expr {$passed ? "PASS" : "FAIL"}
}

if {[catch {

# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------
set mode              $::env(FLAT_MODE)
set corner            $::env(FLAT_CORNER)
set top               $::env(FLAT_TOP)
set partition         $::env(FLAT_PARTITION)
set skew_limit        $::env(FLAT_SKEW_LIMIT_PS)
set top_netlist       [input_file FLAT_TOP_NETLIST]
set top_spef          [input_file FLAT_TOP_SPEF]
set top_def           [input_file FLAT_TOP_DEF]
set top_sdc           [input_file FLAT_TOP_SDC]
set partition_netlist [input_file FLAT_PARTITION_NETLIST]
set partition_spef    [input_file FLAT_PARTITION_SPEF]
set partition_sdc     [input_file FLAT_PARTITION_SDC]
file mkdir [file dirname $::env(FLAT_REPORT)]
set libraries         {}
foreach library $::env(FLAT_LIBS) {
    if {![file readable $library]} { error "Liberty $library is missing" }
    lappend libraries $library
}

# --------------------------------------------------------------------------
# Partition budgets
# --------------------------------------------------------------------------
# The budgets are read from the partition's own constraints of the mode,
# which it was closed against: its clock, its uncertainty and the port
# delays of each group, with the files that the mode's file sources.
set sdc_text [constraint_text $partition_sdc]

if {![regexp -line {^\s*create_clock\s+-name\s+(\S+)\s+-period\s+([0-9.]+)} $sdc_text -> partition_clock period]} {
    error "$partition_sdc creates no clock"
}
if {![regexp -line {^\s*set_clock_uncertainty\s+-setup\s+([0-9.]+)} $sdc_text -> setup_uncertainty]
        || ![regexp -line {^\s*set_clock_uncertainty\s+-hold\s+([0-9.]+)} $sdc_text -> hold_uncertainty]} {
    error "$partition_sdc sets no setup and hold uncertainty"
}

set values {}
foreach {- name value} [regexp -all -line -inline {^\s*set\s+(\w+)\s+([-0-9.]+)\s*$} $sdc_text] {
    dict set values $name $value
}
set groups {}
foreach {- name - patterns} [regexp -all -line -inline \
        {^\s*set\s+(\w+)\s+\[get_ports\s+(?:-filter\s+"direction == (\w+)"\s+)?\{([^\}]*)\}\]} $sdc_text] {
    dict set groups $name patterns $patterns
}
set budget_lines [regexp -all -line -inline \
    {^\s*set_(input|output)_delay\s+\{\*\}\$\w+\s+-(min|max)\s+(\S+)\s+\$(\w+)\s*$} $sdc_text]
if {![llength $budget_lines]} { error "$partition_sdc sets no port budget" }
set group_order {}
foreach {- direction side value group} $budget_lines {
    if {![dict exists $groups $group]} { error "$partition_sdc: port group $group is not defined" }
    if {$group ni $group_order} { lappend group_order $group }
    if {[string index $value 0] eq "\$"} {
        set name [string range $value 1 end]
        if {![dict exists $values $name]} { error "$partition_sdc: $name is not set" }
        set value [dict get $values $name]
    }
    dict set groups $group direction $direction
    dict set groups $group $side $value
}
dict for {group entry} $groups {
    if {![dict exists $entry direction]} { dict unset groups $group; continue }
    if {![dict exists $entry min] || ![dict exists $entry max]} { error "$partition_sdc: $group lacks a -min or -max delay" }
}

# --------------------------------------------------------------------------
# Libraries and netlists
# --------------------------------------------------------------------------
suppress_msg 1212
foreach library $libraries { read_liberty $library }
read_verilog $top_netlist
read_verilog $partition_netlist
link_design $top

set copies {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq $partition} { lappend copies [get_full_name $cell] }
}
set copies [lsort -dictionary $copies]
if {![llength $copies]} { error "$top holds no instance of $partition" }

# Orientation of each copy, as placed in the top's layout.
set orientations {}
set channel [open $top_def]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+(\S+)\s*;} $line -> name master orient]
            && $master eq $partition} {
        dict set orientations $name [dict get {N R0 S R180 W R90 E R270 FN MY FS MX FW MXR90 FE MYR90} $orient]
    }
    if {[string match "END COMPONENTS*" [string trim $line]]} break
}
close $channel
foreach copy $copies {
    if {![dict exists $orientations $copy]} { error "$top_def does not place $copy" }
}

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------
# A top port that sits on a partition pin has no wire, so the top's
# extraction writes no net for it, and the timer would then drop the
# partition's side of that net as well. Each such net gets an entry without
# wire, read before the partitions' parasitics, because the timer joins a
# partition's net only to a top net that is already annotated.
set numbers {}
set extracted {}
set channel [open $top_spef]
while {[gets $channel line] >= 0} {
    if {[regexp {^\*(\d+)\s+(\S+)$} $line -> number name]} {
        dict set numbers *$number $name
    } elseif {[regexp {^\*D_NET\s+(\S+)} $line -> name]} {
        if {[dict exists $numbers $name]} { set name [dict get $numbers $name] }
        dict set extracted [string map {\\ {}} $name] 1
    }
}
close $channel
if {![dict size $extracted]} { error "$top_spef holds no net" }

set wireless {}
set on_pin {}
foreach copy $copies {
    foreach pin [get_pins $copy/*] {
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net] || [dict exists $extracted [string map {\\ {}} [get_full_name $net]]]} continue
        set ports [get_ports -quiet -of_objects $net]
        if {[llength $ports] == 1 && [llength [get_pins -quiet -of_objects $net]] == 1} {
            dict set wireless [get_full_name $net] [list $ports $pin]
            dict set on_pin [get_full_name $pin] 1
        }
    }
}

set port_spef [file rootname $::env(FLAT_REPORT)]_ports.spef
set channel [open $port_spef w]
puts $channel "*SPEF \"ieee 1481-1999\"\n*DESIGN \"$top\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"flat_timing.tcl\"\n*VERSION \"\""
puts $channel "*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]"
puts $channel "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
dict for {name ends} $wireless {
    lassign $ends port pin
    set port_name [get_full_name $port]
    set pin_name  [regsub {/([^/]*)$} [get_full_name $pin] {:\1}]
    set port_side [expr {[get_property $port direction] eq "input" ? "I" : "O"}]
    set pin_side  [expr {[get_property $pin direction] eq "input" ? "I" : "O"}]
    puts $channel "*D_NET $name 0\n*CONN\n*P $port_name $port_side\n*I $pin_name $pin_side"
    puts $channel "*CAP\n1 $port_name 0\n*RES\n1 $port_name $pin_name 0.001\n*END\n"
}
close $channel

read_spef $top_spef
if {[dict size $wireless]} { read_spef $port_spef }
foreach copy $copies { read_spef -path $copy $partition_spef }

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------
# The top's own ports count from the spine registers' mean, as in the top's
# sign-off, where the partitions are timing views, and as each copy's ports
# count from the copy's registers below. Read on the flat netlist, the top's
# constraints would take the mean over every copy's registers too, which
# the clock lead puts about 30 ps before the spine's at FF. A copy of the
# top's constraint files therefore takes its reference pins from
# spine_mean_arrival, the spine register nearest the spine's mean.
proc spine_mean_arrival {clock} {
    global copies
    foreach other [all_clocks] { set_propagated_clock $other }
    lassign [mean_latency $clock [list in_spine $copies]] early late
    set mean [expr {($early + $late) / 2}]
    set best ""
    foreach pin [all_registers -edge_triggered -clock_pins -rise_clock $clock] {
        if {![in_spine $copies [get_full_name $pin]]} continue
        set pin_late  [get_property $pin arrival_max_rise]
        set pin_early [get_property $pin arrival_min_rise]
        if {![finite $pin_late] || ![finite $pin_early]} continue
        set off [expr {abs(($pin_early + $pin_late) / 2 - $mean)}]
        if {$best eq "" || $off < [lindex $best 0]} { set best [list $off $pin] }
    }
    if {$best eq ""} { error "no spine register of $clock has an arrival" }
    list -clock $clock -reference_pin [lindex $best 1]
}

set sdc_copy [file join [file dirname $::env(FLAT_REPORT)] sdc_${mode}_$corner]
file delete -force $sdc_copy
file mkdir $sdc_copy
set references 0
foreach source [glob -directory [file dirname $top_sdc] *.sdc] {
    set channel [open $source]
    set text [read $channel]
    close $channel
    incr references [regsub -all {\mat_mean_arrival\M} $text spine_mean_arrival text]
    set channel [open [file join $sdc_copy [file tail $source]] w]
    puts -nonewline $channel $text
    close $channel
}
if {$references == 0} { error "no at_mean_arrival in the constraints of $top_sdc" }

set ::clock_tree_built 1
read_sdc [file join $sdc_copy [file tail $top_sdc]]
set_propagated_clock [all_clocks]
if {![llength [get_clocks -quiet $partition_clock]]} { error "$top_sdc creates no $partition_clock" }

# --------------------------------------------------------------------------
# Report header
# --------------------------------------------------------------------------
set report [open $::env(FLAT_REPORT) w]
puts $report "# flat timing of $top, mode $mode, corner $corner, times in ps"
puts $report "# top        $top_netlist $top_spef $top_sdc"
puts $report "# partition  $partition_netlist $partition_spef $partition_sdc"
puts $report "# copies     [join [lmap copy $copies { list $copy [dict get $orientations $copy] }] {, }]"

# --------------------------------------------------------------------------
# Annotation
# --------------------------------------------------------------------------
# Drivers without a load (unused adder carries) carry no wire, so only
# loaded nets count. A partially annotated driver is followed by its loads
# that lack parasitics, one space further in.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set counts {unannotated 0 partially 0}
set listed {unannotated 0 partially 0}
set stated {}
set kind ""
set missing {}
foreach line [split $annotation \n] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
        set kind [lindex $kind 0]
        dict set stated $kind $count
        continue
    }
    if {$kind eq "partially" && [regexp {^  \S+$} $line]} continue
    if {$kind eq "" || ![regexp {^ (\S+)$} $line -> name]} { error "unparsed annotation line: $line" }
    dict incr listed $kind
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} { error "annotation names an unknown driver $name" }
    if {[has_load $pin]} {
        dict incr counts $kind
        if {[llength $missing] < 5} { lappend missing $name }
    }
}
foreach kind {unannotated partially} {
    if {![dict exists $stated $kind] || [dict get $stated $kind] != [dict get $listed $kind]} {
        error "the annotation report lists other $kind drivers than it counts"
    }
}
puts $report ""
puts $report [format "%-12s %-80s %s" check figure result]
puts $report [format "%-12s %-80s %s" annotation \
    "[dict get $counts unannotated] loaded nets unannotated, [dict get $counts partially] partially, [dict size $wireless] port nets without wire" \
    [judge [expr {[dict get $counts unannotated] + [dict get $counts partially] == 0}] annotation]]
if {[llength $missing]} { puts $report "# unannotated, first of them: $missing" }

# --------------------------------------------------------------------------
# Slack
# --------------------------------------------------------------------------
close [open $::env(FLAT_PATHS) w]
foreach {check side} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} { error "no $check path is timed" }
    set end [lindex $ends 0]
    set from [get_full_name [get_property $end startpoint]]
    set to   [get_full_name [get_property $end endpoint]]
    puts $report [format "%-12s %-80s %s" $check [format "wns %8.1f  tns %10.1f  worst %s -> %s" $worst $total $from $to] \
        [judge [expr {$worst >= 0}] $check]]
    report_checks -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $::env(FLAT_PATHS)
}

# --------------------------------------------------------------------------
# AXI-to-core skew at the spine registers
# --------------------------------------------------------------------------
lassign [mean_latency axi_clk  [list in_spine $copies]] axi_early  axi_late  axi_count
lassign [mean_latency core_clk [list in_spine $copies]] core_early core_late core_count
set axi_mean  [expr {($axi_early + $axi_late) / 2}]
set core_mean [expr {($core_early + $core_late) / 2}]
set skew [expr {$axi_mean - $core_mean}]
puts $report [format "%-12s %-80s %s" skew \
    [format "axi_clk %.1f (%d)  core_clk %.1f (%d)  axi - core %+.1f  limit %.1f" \
        $axi_mean $axi_count $core_mean $core_count $skew $skew_limit] \
    [judge [expr {abs($skew) <= $skew_limit}] skew]]

# --------------------------------------------------------------------------
# Block budgets of every copy
# --------------------------------------------------------------------------
# Each boundary pin's slack is split at its budget point into the margin
# outside the partition and the margin inside, and neither may be negative.
# The point is the arrival (inputs) or required time (outputs) that the
# partition's constraints gave the pin. Like a delay on a reference pin, it
# counts from the late clock arrival for a launch and the early one for a
# capture, taken as the mean over the copy's registers.
#
# A port takes the budget that the mode's constraints set last on it, as in
# the timer, so a group that a mode budgets again leaves the common group.
#
# A pin that a top port lies on (the outer edge) is timed at that port,
# which is the pin. Only the partition's share is judged there, because the
# top's own share is its constraints' driver and clock reference and holds
# no wire. Elsewhere the boundary is taken at the partition's own port
# cells, so the wire between a cell and its pin counts against the outside.
#
# The specification budgets maximum delays only. The hold rows list the
# same split against the partition's minimum delays, but are judged on
# their slack, since a register straight behind a pin takes its hold time
# from the outside.
puts $report ""
puts $report "# outer edge: at a port that lies on the pin the outside is the top's own constraint and is not listed"
puts $report [format "%-12s %-5s %-14s %-5s %9s %8s %6s %8s %8s %8s  %-28s %s" \
    copy orient group check pins arrival budget outside inside slack "worst pin" result]
foreach {label filter} [list spine [list in_spine $copies] cluster anywhere] {
    lassign [mean_latency $partition_clock $filter] early late registers
    puts $report [format "%-12s %-5s %-14s %-5s %9d %8.1f %6s %8.1f" $label - "clock mean" "" $registers $early to $late]
}
foreach copy $copies {
    lassign [mean_latency $partition_clock [list in_copy $copy]] early late registers
    puts $report [format "%-12s %-5s %-14s %-5s %9d %8.1f %6s %8.1f" $copy [dict get $orientations $copy] \
        "clock mean" "" $registers $early to $late]

    set owner {}
    foreach group $group_order {
        set direction [dict get $groups $group direction]
        foreach pattern [dict get $groups $group patterns] {
            set found [get_pins -quiet $copy/$pattern]
            if {![llength $found]} { error "$copy has no pin $pattern of $group" }
            foreach pin $found {
                if {[get_property $pin direction] eq $direction} { dict set owner [get_full_name $pin] [list $group $pin] }
            }
        }
    }

    foreach group $group_order {
        set entry [dict get $groups $group]
        set direction [dict get $entry direction]
        set boundary {}
        dict for {name held} $owner {
            if {[lindex $held 0] eq $group} { lappend boundary [lindex $held 1] }
        }
        if {![llength $boundary]} continue

        foreach {check side} {setup max hold min} {
            set budget [dict get $entry $side]
            if {$check eq "setup"} {
                set latency [expr {$direction eq "input" ? $late : $early}]
                set point [expr {$direction eq "input" ? $late + $budget : $period + $early - $setup_uncertainty - $budget}]
            } else {
                set latency [expr {$direction eq "input" ? $early : $late}]
                set point [expr {$direction eq "input" ? $early + $budget : $late + $hold_uncertainty - $budget}]
            }
            set rows {}
            set timed {}
            foreach pin $boundary {
                set name [string range [get_full_name $pin] [string length $copy/] end]
                set at_pin [dict exists $on_pin [get_full_name $pin]]
                foreach inner [timing_pins $pin $copy $direction $at_pin] {
                    foreach edge {rise fall} {
                        set arrival [get_property $inner arrival_${side}_$edge]
                        set slack   [get_property $inner slack_${side}_$edge]
                        if {![finite $arrival] || ![finite $slack]} continue
                        if {$check eq "setup"} {
                            set required [expr {$arrival + $slack}]
                            set outside [expr {$direction eq "input" ? $point - $arrival : $required - $point}]
                        } else {
                            set required [expr {$arrival - $slack}]
                            set outside [expr {$direction eq "input" ? $arrival - $point : $point - $required}]
                        }
                        set inside [expr {$slack - $outside}]
                        set margin [expr {$at_pin ? $inside : min($outside, $inside)}]
                        if {$at_pin} { set outside "" }
                        lappend rows [list $margin [expr {$arrival - $latency}] $outside $inside $slack $name]
                        dict set timed $name 1
                    }
                }
            }
            set pins "[dict size $timed]/[llength $boundary]"
            if {![llength $rows]} {
                puts $report [format "%-12s %-5s %-14s %-5s %9s %8s %6s %8s %8s %8s  %-28s %s" \
                    $copy [dict get $orientations $copy] $group $check $pins - $budget - - - - [judge 0 $copy/$group/$check]]
                continue
            }

            # Each column is the group's worst, and the pin is the one with
            # the least margin (setup) or slack (hold).
            set columns {}
            foreach index {1 2 3 4} {
                set values [lsearch -all -inline -not -exact [lmap row $rows { lindex $row $index }] ""]
                set extreme [expr {$index == 1 && $check eq "setup" ? "max" : "min"}]
                lappend columns [expr {[llength $values] ? [format %8.1f [tcl::mathfunc::$extreme {*}$values]] : "-"}]
            }
            lassign $columns arrival outside inside slack
            if {$check eq "setup"} {
                lassign [lindex [lsort -real -index 0 $rows] 0] margin - - - - name
            } else {
                lassign [lindex [lsort -real -index 4 $rows] 0] - - - - margin name
            }
            puts $report [format "%-12s %-5s %-14s %-5s %9s %8s %6s %8s %8s %8s  %-28s %s" \
                $copy [dict get $orientations $copy] $group $check $pins $arrival $budget $outside $inside $slack $name \
                [judge [expr {$margin >= 0}] $copy/$group/$check]]
        }
    }
}

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------
set failed [llength [lsearch -all $verdicts 0]]
set open_items [llength [lsearch -all $verdicts open]]
puts $report ""
if {$failed} {
    puts $report "FLAT TIMING FAILED ($failed)"
} elseif {$open_items} {
    puts $report "FLAT TIMING OPEN ($open_items pending)"
} else {
    puts $report "FLAT TIMING PASSED"
}
close $report

} message]} {
    puts stderr "flat timing: $message"
    exit 2
}
exit [expr {$failed ? 1 : 0}]
