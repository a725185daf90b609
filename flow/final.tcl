# ============================================================================
# final.tcl : final database, extraction and timing by corner
# ============================================================================

set flow_dir [file dirname [info script]]
set flow_corners {slow fast}
set ::clock_tree_built 1
source $flow_dir/setup.tcl

set reports $::env(FLOW_REPORTS)
set final [file rootname $::env(FLOW_OUTPUT)]

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------
# Extraction drops the patches that the router left on its wires, so all
# views of the layout are written before it. Taps, fillers and decaps have
# no function and stay out of the netlist.
write_db $::env(FLOW_OUTPUT)
write_def $final.def

set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
                || [string match DECAP* [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $final.v

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
read_signoff_extraction $final.spef

# The constraints are read again on the extracted tree, as sign-off reads
# them. Port budgets count from the register nearest the mean clock
# arrival, chosen at the read, and the first read saw no wires: it took a
# register 18 ps early, so input paths read up to 18 ps kinder.
read_sdc $::env(SDC_FUNC)

# ----------------------------------------------------------------------------
# Timing by corner, functional mode
# ----------------------------------------------------------------------------
# The timer's scene queries give seconds, not the constraints' units.
set lines [list [format "%-6s %10s %10s %10s %10s" corner setup_ps tns_ns hold_ps hold_tns_ns]]
foreach corner $flow_corners {
    set scene [sta::find_scene $corner]
    lappend lines [format "%-6s %10.1f %10.2f %10.1f %10.2f" $corner \
        [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
        [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
    report_checks -path_delay max -scenes $corner -group_path_count 20 -format end > $reports/final_setup_$corner.txt
    report_checks -path_delay min -scenes $corner -group_path_count 20 -format end > $reports/final_hold_$corner.txt
}
set summary [open $reports/final_timing.txt w]
puts $summary [join $lines \n]
close $summary
puts "final: [join $lines "\nfinal: "]"

report_design_area
report_wns
report_tns
report_worst_slack -min
report_tns -min
report_clock_skew > $reports/final_skew.txt
report_clock_skew -hold >> $reports/final_skew.txt
report_clock_latency > $reports/final_latency.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/final_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} > $reports/final_hold_paths.txt

# Electrical limits are read with the scan controls free, so that the scan
# enable tree is judged as well.
unset_case_analysis [get_ports {scan_en test_mode}]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
