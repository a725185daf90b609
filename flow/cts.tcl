# ============================================================================
# cts.tcl : clock trees, timing and hold repair
# ============================================================================

set flow_dir [file dirname [info script]]
set flow_corners {slow fast}
source $flow_dir/setup.tcl
source $flow_dir/change_margin.tcl

set reports $::env(FLOW_REPORTS)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Fence
# ----------------------------------------------------------------------------
# The egress output fence serves global placement only. Cells outside its
# group may not enter it, so the tree's buffers would stand at its west edge
# and reach the registers inside over long wires. The fence is dissolved and
# its cells stay where they were placed.
foreach group [$block getGroups] {
    set region [$group getRegion]
    foreach inst [$group getInsts] { $group removeInst $inst }
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} { odb::dbRegion_destroy $region }
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# The slew aim is the clock-path limit of the constraints, so the tree meets
# it at the slow corner. Branches behind the clock gates are balanced with
# the ungated ones. CTS_ARGS carries the router's own options, the bound on
# skew among them.
#
# The SRAM clock pins stay on the clock net. The tree builder gives each
# SRAM a leaf buffer of its own, fed from a net of the register tree and
# balanced with the registers, so no separate macro tree arises. Hanging
# them on the tree by hand after it was built left up to 170 ps of slew
# at the SRAM pins.
estimate_parasitics -placement
clock_tree_synthesis -balance_levels {*}[expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]

# Each SRAM clock gate drives its macro pin through a buffer of its own.
source $flow_dir/macro_gates.tcl
macro_gates_buffer BUFx4f_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------
# Chains stitched at placement crossed leaves and clock gates at most links,
# and hold repair then put a delay on most of them. They are stitched again
# within their strips, with the tree's arrivals at the fast corner read on
# placement estimates.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement
source $flow_dir/scan.tcl
scan_reorder_by_leaf $reports/scan_reorder.txt

# The tree builder stops at a sink barred from change, so the spare flops
# are barred only once they hang on the tree.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 1 }
}

# ----------------------------------------------------------------------------
# Drivers of long clock nets
# ----------------------------------------------------------------------------
# Clock nets that span over 50 um, mostly the first net behind a clock gate,
# read up to 23 ps more slew after extraction than on the M5 estimate,
# because of their via stacks to M6 and M7 and their detours. Their buffers
# are sized up, one step a round, until the estimate at every load is within
# 38 ps, so the extracted slew stays under the 60 ps limit.
set clock_buffer_sizes {2 3 4 4f 5 6f 8 10 12 12f 16f 24}
set long_clock_span 50.0
set long_clock_slew 38.0
set clock_drivers_sized {}
for {set round 0} {$round < 6} {incr round} {
    estimate_parasitics -placement
    set nets [lmap clock [all_clocks] {
        [$block findBTerm [get_name [lindex [get_property $clock sources] 0]]] getNet
    }]
    set seen_nets [dict create]
    set resized 0
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen_nets [$net getName]]} continue
        dict set seen_nets [$net getName] 1
        set driver ""
        set worst 0.0
        foreach term [$net getITerms] {
            set inst [$term getInst]
            if {[$term isOutputSignal]} {
                set driver $inst
                continue
            }
            if {![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} continue
            set slew [get_property [sta::find_pin "[$inst getName]/[[$term getMTerm] getName]"] slew_max]
            if {[string is double -strict $slew] && $slew > $worst} { set worst $slew }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
        if {$driver eq "" || $worst <= $long_clock_slew} continue
        set box [$net getTermBBox]
        set span [expr {([$box dx] + [$box dy]) / double([$block getDbUnitsPerMicron])}]
        if {$span <= $long_clock_span} continue
        if {![regexp {^BUFx([0-9]+f?)_(.*)$} [[$driver getMaster] getName] -> size suffix]} continue
        set step [lsearch -exact $clock_buffer_sizes $size]
        if {$step < 0 || $step == [llength $clock_buffer_sizes] - 1} continue
        replace_cell [$driver getName] BUFx[lindex $clock_buffer_sizes $step+1]_$suffix
        dict set clock_drivers_sized [$driver getName] 1
        incr resized
    }
    if {!$resized} break
}
puts "clock tree: [dict size $clock_drivers_sized] drivers of long clock nets sized up"

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------
# Port delays count from the mean arrival at the port registers, which the
# constraints can read only once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

estimate_parasitics -placement
report_clock_skew > $reports/cts_skew_tree.txt
report_clock_latency > $reports/cts_latency_tree.txt
report_wns
report_tns

# ----------------------------------------------------------------------------
# Electrical, setup and hold repair
# ----------------------------------------------------------------------------
# The SRAM inputs need about 50 ps of hold at the fast corner. A margin of
# 10 ps covers the gap between estimated and extracted wires. Hold repair
# may use the delay cells, which the bar on thin cells holds back elsewhere,
# and then needs a third fewer cells.
unset_dont_use {HB*xp67_ASAP7_75t_*}
repair_design_with_scan

# Setup keeps 12 ps at the tree. With the spare clusters in place the
# routed base came out at +7.7 ps without it, and the routed repair could
# not size past the port paths from ntf_ready. The same margin at the
# global route put three tracks of overflow into the channel between the
# rows, while here the global route sees the repaired cells.
repair_timing -setup -setup_margin 12
repair_hold_by_class {sram 10 reg 0 scan 0}
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_cts -out_file $reports/cts_tree.txt
report_clock_skew > $reports/cts_skew.txt
report_clock_skew -hold >> $reports/cts_skew.txt
report_clock_latency > $reports/cts_latency.txt
report_design_area
report_wns
report_tns
report_worst_slack -min
report_tns -min
foreach corner $flow_corners {
    report_checks -path_delay min_max -scenes $corner -format end -group_path_count 1 > $reports/cts_$corner.txt
}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/cts_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} > $reports/cts_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
write_db $::env(FLOW_OUTPUT)
