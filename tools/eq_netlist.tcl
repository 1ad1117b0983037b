# ==========================================================================
# eq_netlist.tcl  Layout netlist without scan outputs or taps
# ==========================================================================

read_db $env(EQ_DATABASE)
set block [ord::get_db_block]

# The reference has no scan outputs, so the copy loses those ports too.
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells {TAPCELL*} $env(EQ_NETLIST)
