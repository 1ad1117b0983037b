# ==========================================================================
# clock_reference_bad_case.tcl  Bad and good cases of the clock reference
# ==========================================================================
# Runs sdc/hwd_clock_reference.tcl in plain tclsh, with the timer's
# commands that it calls stood in by a made-up design of two registers.
# Every bad reference file must stop it, and a good one must give the
# register that the file names. Exits 1 on any miss.

source sdc/hwd_clock_reference.tcl

set design_pins {{u_a.q_reg[3]$_DFF_P_/CLK} u_b.r_reg/CLK}
proc get_pins {args} {
    set name [lindex $args end]
    if {$name in $::design_pins} { return [list "pin:$name"] }
    return {}
}
proc get_full_name {pin} { string range $pin 4 end }
set tree_built 1
proc at_mean_arrival {clock} {
    if {!$::tree_built} { return [list -clock $clock] }
    return [list -clock $clock -reference_pin {pin:u_b.r_reg/CLK}]
}

set dir [file join [pwd] build/clock_reference_bad_case]
file delete -force $dir
file mkdir $dir
proc write_file {name text} {
    set path [file join $::dir $name]
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
    return $path
}

set misses 0
proc expect_error {label pattern script} {
    if {[catch {uplevel 1 $script} message]} {
        if {[string match $pattern $message]} {
            puts "PASS $label: $message"
            return
        }
        puts "MISS $label: stopped, but with: $message"
    } else {
        puts "MISS $label: no error (gave $message)"
    }
    incr ::misses
}
proc expect_value {label want script} {
    if {[catch {uplevel 1 $script} got]} {
        puts "MISS $label: stopped with $got"
        incr ::misses
    } elseif {$got ne $want} {
        puts "MISS $label: gave {$got}, not {$want}"
        incr ::misses
    } else {
        puts "PASS $label: $got"
    }
}

set tree [list -clock core_clk -reference_pin {pin:u_b.r_reg/CLK}]
set good [write_file good.tcl "# header\ncore_clk {u_a.q_reg\[3\]\$_DFF_P_/CLK}\naxi_clk u_b.r_reg/CLK\n"]

# Bad cases: each must stop the session.
expect_error "missing file" "*is missing*" {
    fixed_reference $tree [file join $dir none.tcl]
}
expect_error "clock not named" "*names no reference register for core_clk" {
    fixed_reference $tree [write_file other.tcl "axi_clk u_b.r_reg/CLK\n"]
}
expect_error "pin not in the design" "*holds no pin*" {
    fixed_reference $tree [write_file gone.tcl "core_clk u_c.gone_reg/CLK\n"]
}
expect_error "line of three words" "*is not a clock and a pin*" {
    fixed_reference $tree [write_file three.tcl "core_clk u_b.r_reg/CLK extra\n"]
}
expect_error "unbalanced line" "*is not a clock and a pin*" {
    fixed_reference $tree [write_file brace.tcl "core_clk \{u_b.r_reg/CLK\n"]
}
expect_error "empty file" "*names no clock" {
    fixed_reference $tree [write_file empty.tcl "# nothing\n"]
}
set tree_built 0
expect_error "writing before the tree" "*has no built tree*" {
    write_clock_reference [file join $dir early.tcl] core_clk test
}
set tree_built 1

# Good cases.
expect_value "before the tree" {-clock core_clk} {
    fixed_reference {-clock core_clk} [file join $dir none.tcl]
}
expect_value "register from the file" [list -clock core_clk -reference_pin {pin:u_a.q_reg[3]$_DFF_P_/CLK}] {
    fixed_reference $tree $good
}
write_clock_reference [file join $dir written.tcl] {core_clk axi_clk} test
expect_value "written and read back" [list -clock axi_clk -reference_pin {pin:u_b.r_reg/CLK}] {
    fixed_reference [list -clock axi_clk -reference_pin {pin:u_a.q_reg[3]$_DFF_P_/CLK}] [file join $dir written.tcl]
}

if {$misses} {
    puts "CLOCK REFERENCE CHECK MISSED $misses CASES"
    exit 1
}
puts "CLOCK REFERENCE CHECK: every bad case stopped, every good one passed"
