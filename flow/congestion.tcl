# ============================================================================
# congestion.tcl : global route of the placed design and channel overflow
# ============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl

set reports $::env(FLOW_REPORTS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# A quarter of every layer's capacity is kept for the detailed router.
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt

# ----------------------------------------------------------------------------
# Overflow by place
# ----------------------------------------------------------------------------
# The report lists each overfull gcell edge with its box. Each one is counted
# against the macro pin channels, the rest of the area inside the macro rows,
# and the open core.
# A pin channel lies between a mirrored macro and the unmirrored one that
# faces it on the same row.
set channels {}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach west $macros {
    if {[$west getOrient] ne "MY"} continue
    set west_box [$west getBBox]
    foreach east $macros {
        set east_box [$east getBBox]
        if {[$east getOrient] ne "R0" || [$east_box yMin] != [$west_box yMin]} continue
        set gap [expr {[$east_box xMin] - [$west_box xMax]}]
        if {$gap > 0 && $gap < 20 * $dbu} {
            lappend channels [list [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]]
        }
    }
}
set macros [lmap inst $macros { $inst getBBox }]

proc inside {x y box} {
    lassign $box x0 y0 x1 y1
    expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

set overflow [dict create channels 0 macro_rows 0 elsewhere 0]
set report [open $reports/congestion.rpt]
set text [read $report]
close $report
foreach {match amount x0 y0 x1 y1} [regexp -all -inline \
        {congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
    set x [expr {round(($x0 + $x1) / 2.0 * $dbu)}]
    set y [expr {round(($y0 + $y1) / 2.0 * $dbu)}]
    set where elsewhere
    foreach box $channels {
        if {[inside $x $y $box]} { set where channels }
    }
    if {$where eq "elsewhere"} {
        foreach box $macros {
            if {[inside $x $y [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} { set where macro_rows }
        }
    }
    dict incr overflow $where $amount
}

set summary [open $reports/congestion_summary.txt w]
puts $summary "overflow in tracks by place"
dict for {where amount} $overflow {
    puts $summary [format "  %-12s %6d" $where $amount]
}
puts $summary [format "  %-12s %6d" pin_channels [llength $channels]]
close $summary
puts "congestion: channel overflow [dict get $overflow channels] tracks, over macros [dict get $overflow macro_rows], elsewhere [dict get $overflow elsewhere]"
