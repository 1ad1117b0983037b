# ==========================================================================
# check_clock_levels.tcl  core_clk insertion and skew across both levels
# ==========================================================================
# Usage: openroad -no_init -no_splash -exit scripts/check_clock_levels.tcl
# with LAYOUT_DEF (top layout), PARTITION_VIEWS (folder of hwd_regfile.lef
# and hwd_regfile_CORNER.lib), CORNER (SS or FF) and SDC_FILE set. One
# corner a session, so that no corner takes another's latency.
# Exit 0 when the check passes, 1 when it fails, 2 on an input that is
# missing or cannot be read.

# The budget's row for the top tree against the partition tree
# (specification section 10), which the balance of section 11 must meet.
set skew_limit_ps    50.0
set clock_name       core_clk
set partition_pin    core_clk

proc stop {text} {
    puts stderr "ERROR: $text"
    exit 2
}

foreach name {LAYOUT_DEF PARTITION_VIEWS CORNER SDC_FILE} {
    if {![info exists env($name)]} { stop "$name is not set" }
}
set corner [string toupper $env(CORNER)]
if {$corner ni {SS FF}} { stop "CORNER must be SS or FF, not $env(CORNER)" }
set partition_lef $env(PARTITION_VIEWS)/hwd_regfile.lef
# The top's copies of the views name the corner in lower case, the
# partition's own hand-off views in upper case.
set partition_lib $env(PARTITION_VIEWS)/hwd_regfile_[string tolower $corner].lib
if {![file exists $partition_lib]} { set partition_lib $env(PARTITION_VIEWS)/hwd_regfile_$corner.lib }
foreach path [list $env(LAYOUT_DEF) $env(SDC_FILE) $partition_lef $partition_lib] {
    if {![file readable $path]} { stop "cannot read $path" }
}
if {![info exists env(PLATFORM_DIR)]} { set env(PLATFORM_DIR) /opt/orfs/flow/platforms/asap7 }
foreach name {DESIGN_NAME RESULTS_DIR REPORTS_DIR} {
    if {![info exists env($name)]} { set env($name) "" }
}
set project_dir [file normalize [file join [file dirname [info script]] ..]]

# --------------------------------------------------------------------------
# Partition view
# --------------------------------------------------------------------------
# The clock tree path of the partition's clock pin, in ps, at the given
# input slew in ps. A view without a tree gives a scalar.
proc view_tree_path {lib_file pin kind slew_ps} {
    set channel [open $lib_file]
    set text [read $channel]
    close $channel
    if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]} { error "$lib_file: no time_unit of 1ps or 1ns" }
    set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]

    set pattern [string map [list PIN $pin] {\mpin\s*\(\s*"?PIN"?\s*\)}]
    if {![regexp -indices $pattern $text found]} { error "$lib_file has no pin $pin" }
    set start [lindex $found 0]
    if {[regexp -indices -start [expr {$start + 4}] {\mpin\s*\(} $text next]} {
        set group [string range $text $start [expr {[lindex $next 0] - 1}]]
    } else {
        set group [string range $text $start end]
    }
    set pattern [string map [list KIND $kind] {timing_type\s*:\s*KIND\s*;\s*cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]*)"}]
    if {![regexp $pattern $group -> template values]} {
        error "$lib_file gives $pin no $kind"
    }
    set values [split [string map {" " ""} $values] ,]
    if {$template eq "scalar"} { return [expr {[lindex $values 0] * $scale}] }

    set pattern [string map [list TEMPLATE $template] {lu_table_template\s*\(\s*TEMPLATE\s*\)\s*\{([^\}]*)\}}]
    if {![regexp $pattern $text -> body] ||
        ![regexp {variable_1\s*:\s*input_net_transition\s*;} $body] ||
        ![regexp {index_1\s*\(\s*"([^"]*)"} $body -> index]} {
        error "$lib_file: template $template is not indexed by input slew alone"
    }
    set index [split [string map {" " ""} $index] ,]
    if {[llength $index] != [llength $values]} { error "$lib_file: $kind of $pin does not fit $template" }
    set slew [expr {$slew_ps / $scale}]
    set last [expr {[llength $index] - 1}]
    for {set at 0} {$at < $last - 1 && $slew > [lindex $index [expr {$at + 1}]]} {incr at} {}
    set x1 [lindex $index $at]
    set x2 [lindex $index [expr {$at + 1}]]
    set y1 [lindex $values $at]
    set y2 [lindex $values [expr {$at + 1}]]
    return [expr {($y1 + ($y2 - $y1) * ($slew - $x1) / ($x2 - $x1)) * $scale}]
}

if {[catch {
    source [file join $project_dir flow cluster settings.tcl]

    # ----------------------------------------------------------------------
    # Layout and libraries of the corner
    # ----------------------------------------------------------------------
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach flavor $threshold_flavors {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    read_lef $platform_dir/lef/$buffer_master.lef
    read_lef [file join $project_dir views $sensor_master.lef]
    read_lef $partition_lef

    # STD_LIBS may name a few of the corner's cell libraries, for a small
    # case that uses no others.
    set lib_dir $platform_dir/lib/NLDM
    set std_libs {}
    foreach flavor $threshold_flavors {
        lappend std_libs $lib_dir/asap7sc7p5t_AO_${flavor}VT_${corner}_nldm_211120.lib.gz \
                         $lib_dir/asap7sc7p5t_INVBUF_${flavor}VT_${corner}_nldm_220122.lib.gz \
                         $lib_dir/asap7sc7p5t_OA_${flavor}VT_${corner}_nldm_211120.lib.gz \
                         $lib_dir/asap7sc7p5t_SIMPLE_${flavor}VT_${corner}_nldm_211120.lib.gz \
                         $lib_dir/asap7sc7p5t_SEQ_${flavor}VT_${corner}_nldm_220123.lib
    }
    if {[info exists env(STD_LIBS)] && $env(STD_LIBS) ne ""} {
        set std_libs [lmap name $env(STD_LIBS) { string map [list CORNER $corner] $lib_dir/$name }]
    }
    foreach path $std_libs { read_liberty $path }
    read_liberty $lib_dir/$buffer_master.lib
    read_liberty [file join $project_dir views ${sensor_master}_[string tolower $corner].lib]
    read_liberty $partition_lib
    read_def $env(LAYOUT_DEF)

    # ----------------------------------------------------------------------
    # Parasitics and constraints
    # ----------------------------------------------------------------------
    # A routed layout is extracted. A placed one with a tree is estimated,
    # which the report says.
    set block [ord::get_db_block]
    set routed 0
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} { set routed 1; break }
    }
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    if {$routed} {
        # The extraction reaches the timer only through a SPEF, which is
        # written and read back. Without it every net was timed on its pin
        # load alone, and the spine registers came out about 80 ps early.
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        close [file tempfile spef_file clock_levels.spef]
        try {
            write_spef $spef_file
            read_spef $spef_file
        } finally {
            file delete $spef_file
        }
        set parasitics "extracted"

        # Every routed clock net must reach the timer with its wire.
        with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
        set unannotated {}
        set listed 0
        set expected 0
        foreach line [split $annotation \n] {
            if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count]} {
                incr expected $count
            } elseif {[string trim $line] ne ""} {
                dict set unannotated [string trim $line] 1
                incr listed
            }
        }
        if {![regexp {Found \d+ unannotated} $annotation] || $listed != $expected} {
            error "cannot read the parasitic annotation report"
        }
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
            set driver [$net getFirstOutput]
            set name [expr {$driver eq "NULL" ? [$net getName] :
                            "[[$driver getInst] getName]/[[$driver getMTerm] getName]"}]
            if {[dict exists $unannotated $name]} { error "clock net [$net getName] has no extracted wire" }
        }
    } else {
        estimate_parasitics -placement
        set parasitics "estimated from placement"
    }
    read_sdc $env(SDC_FILE)
    set_propagated_clock [all_clocks]
    if {[llength [get_clocks -quiet $clock_name]] != 1} { error "the constraints define no $clock_name" }

    # ----------------------------------------------------------------------
    # Spine registers
    # ----------------------------------------------------------------------
    # Macros and clock gates are no sinks of the tree. Each arrival is taken
    # midway between early and late, as the flow balances it.
    proc arrival {pin} {
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq "" || abs($late) > 1e6 || abs($early) > 1e6} {
            error "no $::clock_name arrival at [get_full_name $pin]"
        }
        expr {($early + $late) / 2.0}
    }

    set spine {}
    foreach pin [all_registers -clock $clock_name -rise_clock $clock_name -edge_triggered -clock_pins] {
        set master [get_property [$pin instance] ref_name]
        if {$master in [list $partition_master $buffer_master $sensor_master] || [string match ICG* $master]} continue
        lappend spine [arrival $pin]
    }
    if {![llength $spine]} { error "no spine register is clocked by $clock_name" }

    # Registers left on the port's own net show that no tree was built.
    set untreed 0
    set port [$block findBTerm $clock_name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "no $clock_name port" }
    foreach iterm [[$port getNet] getITerms] {
        if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} [[[$iterm getInst] getMaster] getName]]} { incr untreed }
    }
    set spine_mean [expr {[tcl::mathop::+ {*}$spine] / [llength $spine]}]
    set spine_low  [tcl::mathfunc::min {*}$spine]
    set spine_high [tcl::mathfunc::max {*}$spine]

    # ----------------------------------------------------------------------
    # Partition pins
    # ----------------------------------------------------------------------
    set rows {}
    foreach inst [lsort [lmap cell [get_cells -quiet -filter "ref_name == $partition_master" *] { get_full_name $cell }]] {
        set pin [get_pins $inst/$partition_pin]
        set at [arrival $pin]
        set slew [get_property $pin slew_max_rise]
        if {$slew eq ""} { error "no slew at $inst/$partition_pin" }
        set late  [view_tree_path $partition_lib $partition_pin max_clock_tree_path $slew]
        set early [view_tree_path $partition_lib $partition_pin min_clock_tree_path $slew]
        lappend rows [list $inst $at $slew $early $late]
    }
    if {[llength $rows] != 4} { error "[llength $rows] $partition_master instances, expected 4" }
} message]} {
    stop $message
}

# --------------------------------------------------------------------------
# Verdicts
# --------------------------------------------------------------------------
# A miss listed in the pending list (LAYOUT_PENDING, by default
# signoff/pending) as clock_levels_CORNER.ITEM stays OPEN and does not fail
# the check; a listed item that passes fails, so that its row is removed
# once the miss is mended.
set pending {}
set pending_file [expr {[info exists env(LAYOUT_PENDING)] ? $env(LAYOUT_PENDING) : "$project_dir/signoff/pending"}]
if {[file exists $pending_file]} {
    set channel [open $pending_file]
    foreach line [split [read $channel] "\n"] {
        if {[regexp "^clock_levels_$corner\\.(\\S+)\\s+\\S" $line -> item]} { lappend pending $item }
    }
    close $channel
}
set failures 0
set open_items 0
proc report {name ok detail} {
    global failures open_items pending
    set listed [expr {$name in $pending}]
    if {$ok && $listed} {
        set verdict FAIL
        set detail "$detail; listed as pending but passes"
    } elseif {$listed} {
        set verdict OPEN
    } else {
        set verdict [expr {$ok ? "PASS" : "FAIL"}]
    }
    puts [format "%-4s  %-24s %s" $verdict $name $detail]
    if {$verdict eq "FAIL"} { incr failures }
    if {$verdict eq "OPEN"} { incr open_items }
}

puts [format "corner %s, %s parasitics, %s" $corner $parasitics $env(LAYOUT_DEF)]
puts [format "%-12s %9s %9s %9s %9s %9s %9s" partition pin_ps slew_ps min_tree max_tree total_ps offset_ps]
foreach row $rows {
    lassign $row inst at slew early late
    puts [format "%-12s %9.1f %9.1f %9.1f %9.1f %9.1f %+9.1f" $inst $at $slew $early $late \
                 [expr {$at + $late}] [expr {$at + $late - $spine_mean}]]
}
puts [format "%-12s %9.1f   (%d registers, %.1f to %.1f)" "spine mean" $spine_mean [llength $spine] $spine_low $spine_high]

# A view without a tree gives no insertion, and the balance then means
# nothing.
set flat {}
foreach row $rows {
    if {[lindex $row 4] <= 0.0} { lappend flat [lindex $row 0] }
}
report partition_views [expr {[llength $flat] == 0}] \
    [expr {[llength $flat] ? "no clock tree in the view for [join $flat {, }] ($partition_lib)" :
           [format "insertion %.1f to %.1f ps from %s" [lindex $rows 0 3] [lindex $rows 0 4] [file tail $partition_lib]]}]

set tree_built [expr {$untreed == 0}]
report spine_tree $tree_built [format "spine registers at %.1f ps mean, spread %.1f ps%s" $spine_mean \
    [expr {$spine_high - $spine_low}] [expr {$untreed ? ", $untreed on the $clock_name port's own net" : ""}]]

set worst ""
foreach row $rows {
    lassign $row inst at slew early late
    set offset [expr {$at + $late - $spine_mean}]
    if {$worst eq "" || abs($offset) > abs([lindex $worst 1])} { set worst [list $inst $offset] }
}
set totals [lmap row $rows { expr {[lindex $row 1] + [lindex $row 4]} }]
report partition_skew [expr {abs([lindex $worst 1]) <= $skew_limit_ps && [llength $flat] == 0 && $tree_built}] \
    [format "worst %s %+.1f ps against the spine mean (limit %.0f), partitions %.1f to %.1f ps" \
         [lindex $worst 0] [lindex $worst 1] $skew_limit_ps [tcl::mathfunc::min {*}$totals] [tcl::mathfunc::max {*}$totals]]

if {$failures} {
    puts "CLOCK LEVEL CHECK FAILED ($failures, $corner)"
} elseif {$open_items} {
    puts "CLOCK LEVEL CHECK OPEN ($open_items pending, $corner)"
} else {
    puts "CLOCK LEVEL CHECK PASSED ($corner)"
}
exit [expr {$failures ? 1 : 0}]
