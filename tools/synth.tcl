# ============================================================================
# synth.tcl : synthesis of kangra_hds
# ============================================================================

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set rtl_dir         [setting RTL_DIR rtl]
set out_dir         [setting SYNTH_DIR build/synth]
set tracker_entries [setting TRACKER_ENTRIES 152]
set vt_list         [setting SYNTH_VT LVT]
set sdc_file        [setting SDC_FUNC constraints/kangra_hds_func.sdc]
set lib_dir         $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count [setting THREADS 8]
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The slow corner sets the netlist. Standard cells go first because the first
# library fixes the units (ps, fF), and the SRAM views come last.
foreach vt $vt_list {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {AO OA SIMPLE} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
}
foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
    read_liberty $lib_dir/$sram.lib
}

# DFFHQx4 has no scan twin and falling-edge flops and latches have no place
# in this design. Scan flops come in at the scan step, and the thin xp cells
# crowd M1 pins.
set_dont_use {
    DFFHQx4_ASAP7_75t_*  DFFLQ*_ASAP7_75t_*  SDF*_ASAP7_75t_*
    DHL*_ASAP7_75t_*     DLL*_ASAP7_75t_*    ICG*_ASAP7_75t_*
    *x1p*_ASAP7_75t_*    *xp*_ASAP7_75t_*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set sources [list $rtl_dir/kangra_pkg.sv]
foreach file [lsort [glob $rtl_dir/*.sv]] {
    if {$file ni $sources} { lappend sources $file }
}
read_rtl -top kangra_hds -parameter TRACKER_ENTRIES=$tracker_entries $sources

# Registers keep their names, polarity and count so that equivalence and the
# scan netlist pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units, and the two halves of the egress, stay modules so that their cells
# carry the unit's name for placement regions and reports.
set units {
    kangra_ingress kangra_parser kangra_header_store kangra_staging
    kangra_rotator kangra_axi_writer kangra_page_pool kangra_tracker
    kangra_egress kangra_egress_queue kangra_egress_output kangra_host_link
}
set_keep_hierarchy $units

read_sdc -read_dir /opt/signoff $sdc_file

# Port budgets count from the clock at the port registers, so the depth of
# the tree still to be built must not be charged to the port paths.
set_clock_latency 0 [all_clocks]

# Clock gates are instantiated through their wrapper and must stay, also
# where the enable is constant.
set clock_gates [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_L" *u_cell]
puts "synthesis: [llength $clock_gates] clock gates kept"
set_dont_touch $clock_gates

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The inner stages guide the equivalence checker and leave the netlist as it is.
synthesize -effort medium -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt

# Paths into the stage-one registers of the tracker's message search, where
# the late change adds its gates
set search_ends [get_pins -hierarchical -filter "direction == input" {u_tracker/u_message_search.group_*/D}]
report_checks -to $search_ends -path_count 200 -format end > $out_dir/search_paths.txt

write_netlist -flat -paths $out_dir/kangra_hds.v
write_register_record -flat $out_dir/registers.tsv

# ----------------------------------------------------------------------------
# Cells by unit
# ----------------------------------------------------------------------------
set counts [dict create]
set areas [dict create]
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set unit [lindex [split $name "./"] 0]
    if {![string match u_* $unit]} { set unit top }
    regsub {\[.*} $unit {} unit
    dict incr counts $unit
    if {[get_property $cell is_macro]} continue
    set area [get_property $cell area]
    dict set areas $unit [expr {([dict exists $areas $unit] ? [dict get $areas $unit] : 0.0) + $area}]
}
set report [open $out_dir/cells_by_unit.txt w]
puts $report [format "%-16s %8s %12s" unit cells cell_um2]
set total 0
set total_area 0.0
foreach unit [lsort [dict keys $counts]] {
    puts $report [format "%-16s %8d %12.1f" $unit [dict get $counts $unit] [dict get $areas $unit]]
    incr total [dict get $counts $unit]
    set total_area [expr {$total_area + [dict get $areas $unit]}]
}
puts $report [format "%-16s %8d %12.1f" total $total $total_area]
close $report
