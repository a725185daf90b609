# ============================================================================
# equiv_netlist.tcl : layout netlist for the equivalence check
# ============================================================================

read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]

# Taps, fillers and decaps have no function and no timing view, so they are
# left out of the netlist.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical [$master getName]
        }
    }
}

# The RTL ties the scan outputs low and the layout drives them from the
# chains, so they are taken off this copy and off the reference.
foreach port [$block getBTerms] {
    if {[string match {scan_out\[*} [$port getName]]} { odb::dbBTerm_destroy $port }
}

write_verilog -remove_cells $physical $::env(FLOW_OUTPUT)
