# ============================================================================
# congestion.tcl : global route of the placed design and channel overflow
# ============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl

set reports $::env(FLOW_REPORTS)

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# A quarter of every layer's capacity is kept for the detailed router.
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt

# ----------------------------------------------------------------------------
# Overflow by place
# ----------------------------------------------------------------------------
set congestion_report $reports/congestion.rpt
set congestion_summary $reports/congestion_summary.txt
source $flow_dir/channels.tcl
