# ============================================================================
# revision_netlist.tcl : revised netlists for the proofs
# ============================================================================

read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]

# The base's routed netlist with the gate-level patch and no layout change:
# the revised netlist that the layout stage must keep.
if {[info exists ::env(REVISION_NETLIST)]} {
    source flow/revision_patch.tcl
    set result [apply_revision_patch $::env(REVISION_NETLIST) $::env(REVISION_CONNECTIONS)]
    puts "revision: [llength [dict get $result added]] cells added, [llength [dict get $result absorbed]] gates\
          take an input, [llength [dict get $result rewired]] pins rewired"
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# As for the base's proof: no physical cells and, for a proof against the
# RTL, no scan outputs, which the RTL drives low.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical [$master getName]
        }
    }
}
if {![info exists ::env(REVISION_KEEP_SCAN)]} {
    foreach port [$block getBTerms] {
        if {[string match {scan_out\[*} [$port getName]]} { odb::dbBTerm_destroy $port }
    }
}
write_verilog -remove_cells $physical $::env(FLOW_OUTPUT)
