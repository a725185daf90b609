# ============================================================================
# route.tcl : global route, repair, fill and detailed route
# ============================================================================

set flow_dir [file dirname [info script]]
set flow_corners {slow fast}
set ::clock_tree_built 1
source $flow_dir/setup.tcl
source $flow_dir/change_margin.tcl

set reports $::env(FLOW_REPORTS)
set stage_dir [file dirname $::env(FLOW_OUTPUT)]

# Hold repair may use the delay cells, as in the clock tree stage.
unset_dont_use {HB*xp67_ASAP7_75t_*}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# The detailed router keeps a quarter of M2 to M5 for pin access and the
# vias from below. M6 and M7 reach no cell pin, and over the macros nothing
# comes up from below, so they keep 15%.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.15
global_route_with_report $reports/route_congestion.rpt

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing

# Port budgets count from the register nearest the mean clock arrival,
# chosen when the constraints are read. Read at the stage's start with no
# wires, they took a register 18 ps early, and the repair worked against
# that, so they are read again on the global routes.
read_sdc $::env(SDC_FUNC)
report_wns
report_tns
repair_design_with_scan
repair_timing -setup
# The global-route estimate reads the SRAM address and data pins up to
# 30 ps kinder than sign-off, and those pins take their hold here, ahead of
# the detailed route, since they need about five delay cells each. Scan
# links and register paths read their clocks 16 ps later here than
# sign-off on average, so their misses here are mostly not real. The routed
# repair finishes them on sign-off's extraction.
repair_hold_by_class {sram 20}
detailed_placement
check_placement

# The repairs moved and added cells, so the nets are routed again, and the
# overflow is counted on the routes that the detailed router follows.
global_route_with_report $reports/route_congestion.rpt
set congestion_report $reports/route_congestion.rpt
set congestion_summary $reports/route_congestion_summary.txt
source $flow_dir/channels.tcl

estimate_parasitics -global_routing
report_design_area
report_wns
report_tns
report_worst_slack -min
report_tns -min
write_db $stage_dir/5_global_route.odb

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Fillers and decaps go in ahead of the detailed route, so that the router
# sees their metal and the rows are full for the rule deck. The technology
# has no antenna rules, so no diodes are needed.
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_*
                  DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
write_db $::env(FLOW_OUTPUT)
