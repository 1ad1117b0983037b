# ==========================================================================
# scan_swap.tcl  Replace every flop by its scan twin
# ==========================================================================

source flow/regfile/settings.tcl
source flow/regfile/views.tcl
open_stage 2_pdn

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "no scan_en net in the netlist"
}

# The twin has two more pins (SE, SI), so the cell is rebuilt under its own
# name with its nets. SDFH has QN only, like the DFFHQN it replaces, so the
# functional value is unchanged and the chain inverts at every flop.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $name -> edge size flavor]} {
        continue
    }
    set twin [$db findMaster SDF${edge}x${size}_$flavor]
    if {$twin eq "NULL"} {
        error "no scan twin for $name"
    }
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

# A flop or latch left without a twin stops the flow
foreach inst [$block getInsts] {
    if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
        error "[$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    }
}
global_connect

set report [open $reports_dir/scan_swap.rpt w]
puts $report [format "%-20s %8d" "flops swapped" $swapped]
close $report
puts "scan swap: $swapped flops"

save_stage 3_scan
