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
set macro_names [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend macro_boxes $corners
        dict set macro_names $corners [$inst getName]
    }
}

proc overlaps {first second} {
    lassign $first ax0 ay0 ax1 ay1
    lassign $second bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Gap between two macros that face each other across x or y, whatever its
# width, or nothing.
proc facing_gaps {first second} {
    lassign $first ax0 ay0 ax1 ay1
    lassign $second bx0 by0 bx1 by1
    set gaps {}
    if {$bx0 > $ax1 && min($ay1, $by1) > max($ay0, $by0)} {
        lappend gaps [list x [expr {$bx0 - $ax1}] [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]]
    }
    if {$by0 > $ay1 && min($ax1, $bx1) > max($ax0, $bx0)} {
        lappend gaps [list y [expr {$by0 - $ay1}] [list [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0]]
    }
    return $gaps
}

proc gap_is_open {gap macro_boxes} {
    foreach other $macro_boxes {
        if {[overlaps $gap $other]} { return 0 }
    }
    return 1
}

set widest [expr {20 * $dbu}]
set channels {}
set channel_pairs [dict create]
foreach first $macro_boxes {
    foreach second $macro_boxes {
        foreach found [facing_gaps $first $second] {
            lassign $found axis width gap
            if {$width < $widest && [gap_is_open $gap $macro_boxes]} {
                lappend channels $gap
                dict set channel_pairs $gap [list [dict get $macro_names $first] [dict get $macro_names $second] $axis]
            }
        }
    }
}

# A channel counted on the frozen base stays counted whatever its width, so
# that widening it cannot take its overflow out of the count. The list names
# each channel by its two macros and the axis that they face across.
set listed_file [file join [file dirname [info script]] macro_channels.txt]
set missing_channels {}
set listed_count 0
if {[file readable $listed_file]} {
    set listed [open $listed_file]
    foreach line [split [read $listed] "\n"] {
        if {[regexp {^\s*(#|$)} $line]} { continue }
        incr listed_count
        lassign $line first_name second_name axis
        set first_inst [$block findInst $first_name]
        set second_inst [$block findInst $second_name]
        set found_gap {}
        if {$first_inst ne "NULL" && $second_inst ne "NULL"} {
            set first_box [$first_inst getBBox]
            set second_box [$second_inst getBBox]
            set first [list [$first_box xMin] [$first_box yMin] [$first_box xMax] [$first_box yMax]]
            set second [list [$second_box xMin] [$second_box yMin] [$second_box xMax] [$second_box yMax]]
            foreach found [facing_gaps $first $second] {
                lassign $found found_axis width gap
                if {$found_axis eq $axis && [gap_is_open $gap $macro_boxes]} { set found_gap $gap }
            }
        }
        if {![llength $found_gap]} {
            lappend missing_channels "$first_name $second_name $axis"
        } elseif {![dict exists $channel_pairs $found_gap]} {
            lappend channels $found_gap
            dict set channel_pairs $found_gap [list $first_name $second_name $axis]
        }
    }
    close $listed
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
foreach pair $missing_channels {
    puts $summary "  listed macro channel not found: $pair"
}
close $summary

# The list itself is written from the layout that fixes it.
if {[info exists ::env(WRITE_MACRO_CHANNELS)]} {
    set written [open $::env(WRITE_MACRO_CHANNELS) w]
    puts $written "# Macro channels counted on the frozen base, by facing macros and axis."
    puts $written "# Written by flow/channels.tcl (make macro-channels) from the base layout."
    foreach gap $channels {
        puts $written [dict get $channel_pairs $gap]
    }
    close $written
}
puts "congestion: channel overflow [dict get $overflow channels] tracks in [dict size $by_channel] of\
    [llength $channels] macro channels ([llength $missing_channels] listed ones missing), over macros [dict get $overflow macro_rows], elsewhere [dict get $overflow elsewhere]"
