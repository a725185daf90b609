# ============================================================================
# views.tcl : hand-off views from a revision's final database
# ============================================================================

set flow_dir [file dirname [info script]]
set views    $::env(VIEWS_DIR)
set step     $::env(VIEWS_STEP)
set ::clock_tree_built 1

# The layout step loads both corners, as the final stage does, so that the
# written constraints take the same reference registers. A timing step loads
# its own corner alone.
set flow_corners [expr {$step eq "layout" ? {slow fast} : $step}]
source $flow_dir/setup.tcl

# ----------------------------------------------------------------------------
# Timing view of one corner
# ----------------------------------------------------------------------------
# With both corners loaded, the fast view would carry the slow corner's
# clock-to-output, so each corner is written in a session of its own. The
# constraints read here have no driving cell on the inputs, because the
# model would otherwise add that cell's delay to every input arc.
if {$step ne "layout"} {
    read_spef $views/kangra_hds_$step.spef
    write_timing_model -library_name kangra_hds_$step -cell_name kangra_hds $views/kangra_hds_$step.lib
    report_worst_slack -max
    report_worst_slack -min
    exit
}

# ----------------------------------------------------------------------------
# Constraints by mode
# ----------------------------------------------------------------------------
# The reference registers of the port budgets are resolved as each file is
# read, so the written files need no helper. setup.tcl has read the
# functional mode, which is written first because reading a second mode
# drops it.
write_sdc $views/kangra_hds_func.sdc

set written [open $views/kangra_hds_func.sdc]
set model [open $::env(VIEWS_MODEL_SDC) w]
foreach line [split [read $written] \n] {
    if {![string match set_driving_cell* $line]} { puts $model $line }
}
close $written
close $model

read_sdc -mode shift $::env(SDC_SHIFT)
write_sdc -mode shift $views/kangra_hds_shift.sdc

# ----------------------------------------------------------------------------
# Abstract and netlist
# ----------------------------------------------------------------------------
# The abstract blocks the bounding box on every layer, notch included, so a
# later step cuts it to the L.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_ABSTRACT)

set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
                || [string match DECAP* [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $views/kangra_hds.v

# ----------------------------------------------------------------------------
# Parasitics by corner
# ----------------------------------------------------------------------------
# The kit has one set of extraction rules, so both corners carry the same
# extraction. It is sign-off's, which OpenROAD makes from the final DEF,
# because the router's own reads about 17% more wire capacitance on the
# median net.
set first [lindex $flow_corners 0]
set ::env(EXTRACT_DEF)  [file rootname $::env(FLOW_INPUT)].def
set ::env(EXTRACT_SPEF) $views/kangra_hds_$first.spef
exec openroad -no_init -no_splash -exit $flow_dir/extract.tcl >@ stdout 2>@ stderr
foreach corner [lrange $flow_corners 1 end] {
    file copy -force $views/kangra_hds_$first.spef $views/kangra_hds_$corner.spef
}
