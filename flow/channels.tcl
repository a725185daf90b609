# ============================================================================
# channels.tcl : global-route overflow by macro channel
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Macro channels
# ----------------------------------------------------------------------------
# A macro channel is the gap of under 20 um between two macros that face each
# other with no macro between them: across x for the pin channels, across y
# for the channel between the rows.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc overlaps {first second} {
    lassign $first ax0 ay0 ax1 ay1
    lassign $second bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

set widest [expr {20 * $dbu}]
set channels {}
foreach first $macro_boxes {
    lassign $first ax0 ay0 ax1 ay1
    foreach second $macro_boxes {
        lassign $second bx0 by0 bx1 by1
        set gaps {}
        if {$bx0 > $ax1 && $bx0 - $ax1 < $widest && min($ay1, $by1) > max($ay0, $by0)} {
            lappend gaps [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
        }
        if {$by0 > $ay1 && $by0 - $ay1 < $widest && min($ax1, $bx1) > max($ax0, $bx0)} {
            lappend gaps [list [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0]
        }
        foreach gap $gaps {
            set blocked 0
            foreach other $macro_boxes {
                if {[overlaps $gap $other]} { set blocked 1 }
            }
            if {!$blocked} { lappend channels $gap }
        }
    }
}

# ----------------------------------------------------------------------------
# Overflow by place
# ----------------------------------------------------------------------------
# The router's report lists each overfull gcell edge with its box. Each one
# counts against the macro channel that holds its centre, else the macros,
# else the open core.
proc holds {box x y} {
    lassign $box x0 y0 x1 y1
    expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

set report [open $congestion_report]
set text [read $report]
close $report

set overflow [dict create channels 0 macro_rows 0 elsewhere 0]
set by_channel [dict create]
foreach {match amount x0 y0 x1 y1} [regexp -all -inline \
        {congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
    set x [expr {round(($x0 + $x1) / 2.0 * $dbu)}]
    set y [expr {round(($y0 + $y1) / 2.0 * $dbu)}]
    set where elsewhere
    foreach box $channels {
        if {[holds $box $x $y]} {
            set where channels
            dict incr by_channel $box $amount
            break
        }
    }
    if {$where eq "elsewhere"} {
        foreach box $macro_boxes {
            if {[holds $box $x $y]} { set where macro_rows }
        }
    }
    dict incr overflow $where $amount
}

set summary [open $congestion_summary w]
puts $summary "overflow in tracks by place"
dict for {where amount} $overflow {
    puts $summary [format "  %-12s %6d" $where $amount]
}
puts $summary [format "  %-12s %6d" macro_channels [llength $channels]]
puts $summary "overflow by macro channel, box in um"
dict for {box amount} $by_channel {
    puts $summary [format "  %7.2f %7.2f %7.2f %7.2f %6d" {*}[lmap value $box { expr {$value / double($dbu)} }] $amount]
}
close $summary
puts "congestion: channel overflow [dict get $overflow channels] tracks in [dict size $by_channel] of\
    [llength $channels] macro channels, over macros [dict get $overflow macro_rows], elsewhere [dict get $overflow elsewhere]"
