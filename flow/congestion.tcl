# ============================================================================
# congestion.tcl : global route of the placed design and channel overflow
# ============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl

set reports $::env(FLOW_REPORTS)

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# The detailed router keeps a quarter of M2 to M5 for pin access and the
# vias from below. M6 and M7 reach no cell pin, and over the macros nothing
# comes up from below, so they keep 15%.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.15
global_route_with_report $reports/congestion.rpt

# ----------------------------------------------------------------------------
# Overflow by place
# ----------------------------------------------------------------------------
set congestion_report $reports/congestion.rpt
set congestion_summary $reports/congestion_summary.txt
source $flow_dir/channels.tcl
