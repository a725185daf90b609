# ============================================================================
# scan.tcl : scan flop replacement and chain stitching
# ============================================================================

set scan_chain_count 32

# ----------------------------------------------------------------------------
# Flop replacement, after the floorplan
# ----------------------------------------------------------------------------
# Each DFFHQN becomes the SDFH of the same drive and threshold, under the
# same name. SDFH has two pins more, so the master cannot be swapped in
# place: a new instance takes over the connections. SE goes to scan_en.
proc scan_replace_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable_net [[$block findBTerm scan_en] getNet]
    set count 0
    foreach inst [$block getInsts] {
        if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> drive suffix]} continue
        set name [$inst getName]
        $inst rename "${name}_plain"
        set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_$suffix] $name]
        foreach pin {CLK D QN} {
            set old_term [$inst findITerm $pin]
            set net [$old_term getNet]
            $old_term disconnect
            if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
        }
        [$scan_flop findITerm SE] connect $enable_net
        odb::dbInst_destroy $inst
        incr count
    }
    puts "scan: $count flops replaced by scan flops"
}

# ----------------------------------------------------------------------------
# Chain stitching, after a first global placement
# ----------------------------------------------------------------------------
# The clock port behind a clock pin, through buffers, inverters and clock gates.
proc scan_clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set ports [$net getBTerms]
        if {[llength $ports]} { return [[lindex $ports 0] getName] }
        set driver "NULL"
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver $term }
        }
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[string match ICG* $cell]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# The flop whose data pin a net reaches, directly or through one buffer or
# inverter.
proc scan_reached_flop {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set inst [$term getInst]
        set cell [[$inst getMaster] getName]
        if {[string match SDFH* $cell] && [[$term getMTerm] getName] eq "D"} { return $inst }
        if {[regexp {^(BUF|INV|CKINV)} $cell]} {
            set next [[$inst findITerm Y] getNet]
            if {$next ne "NULL"} {
                set flop [scan_reached_flop $next]
                if {$flop ne ""} { return $flop }
            }
        }
    }
    return ""
}

# The scan ports stand on the north edge, so each chain takes a strip of the
# die from west to east with equal flop counts. It runs down the western half
# of its strip and back up the eastern half, and both its ends lie at the
# top of the strip, near the ports.
proc scan_strips {flops count} {
    set by_x [lsort -integer -index 0 [lmap inst $flops { list [lindex [$inst getLocation] 0] $inst }]]
    set total [llength $by_x]
    set strips {}
    for {set strip 0} {$strip < $count} {incr strip} {
        set first [expr {$strip * $total / $count}]
        set last [expr {($strip + 1) * $total / $count - 1}]
        set members [lrange $by_x $first $last]
        set half [expr {[llength $members] / 2}]
        set down [lmap entry [lrange $members 0 [expr {$half - 1}]] { lindex $entry 1 }]
        set up [lmap entry [lrange $members $half end] { lindex $entry 1 }]
        set down [lsort -command scan_higher_first $down]
        set up [lreverse [lsort -command scan_higher_first $up]]
        lappend strips [concat $down $up]
    }
    return $strips
}

proc scan_higher_first {a b} {
    expr {[lindex [$b getLocation] 1] - [lindex [$a getLocation] 1]}
}

proc scan_order {flops second_of} {
    set order {}
    foreach inst $flops {
        lappend order $inst
        if {[dict exists $second_of $inst]} { lappend order [dict get $second_of $inst] }
    }
    return $order
}

proc scan_stitch_chains {report_file} {
    set block [ord::get_db_block]

    set by_clock [dict create]
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        dict lappend by_clock [scan_clock_port [$inst findITerm CLK]] $inst
    }
    if {[dict keys $by_clock] ne "core_clk" && [lsort [dict keys $by_clock]] ne {core_clk host_clk}} {
        error "scan: flops on unexpected clocks: [dict keys $by_clock]"
    }

    # A synchronizer's first stage is followed by its own second stage, so
    # that it feeds no other flop and ends no chain.
    set second_of [dict create]
    foreach inst [concat {*}[dict values $by_clock]] {
        if {![string match *first_stage* [$inst getName]]} continue
        set flop [scan_reached_flop [[$inst findITerm QN] getNet]]
        if {$flop eq ""} { error "scan: no second stage behind [$inst getName]" }
        dict set second_of $inst $flop
    }
    set seconds [dict values $second_of]

    # The host_clk flops form the last chain and core_clk flops the others.
    # Second stages are taken out of the strips and put back behind their
    # first stages.
    set chains {}
    set core_flops [lmap inst [dict get $by_clock core_clk] { if {$inst in $seconds} continue; set inst }]
    foreach strip [scan_strips $core_flops [expr {$::scan_chain_count - 1}]] {
        lappend chains [list core_clk [scan_order $strip $second_of]]
    }
    set host_flops [lmap inst [dict get $by_clock host_clk] { if {$inst in $seconds} continue; set inst }]
    lappend chains [list host_clk [scan_order [lindex [scan_strips $host_flops 1] 0] $second_of]]

    set report [open $report_file w]
    puts $report [format "%-6s %-9s %6s  %s" chain clock flops "first .. last"]
    set chain 0
    foreach entry $chains {
        lassign $entry clock flops
        set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block "scan_in\[$chain\]"]
            [$block findBTerm "scan_in\[$chain\]"] connect $source
        }
        foreach inst $flops {
            [$inst findITerm SI] connect $source
            set source [[$inst findITerm QN] getNet]
            if {$source eq "NULL"} {
                set source [odb::dbNet_create $block "[$inst getName]_scan"]
                [$inst findITerm QN] connect $source
            }
        }

        # The RTL ties scan_out low. The tie cell goes, and the port takes
        # the last flop's output.
        set port [$block findBTerm "scan_out\[$chain\]"]
        set tied [$port getNet]
        if {$tied ne "NULL"} {
            $port disconnect
            if {![llength [$tied getBTerms]] && [llength [$tied getITerms]] == 1} {
                set driver [[lindex [$tied getITerms] 0] getInst]
                if {[string match TIE* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
            }
            if {![llength [$tied getBTerms]] && ![llength [$tied getITerms]]} { odb::dbNet_destroy $tied }
        }
        $port connect $source
        puts $report [format "%-6d %-9s %6d  %s .. %s" $chain $clock [llength $flops] \
            [[lindex $flops 0] getName] [[lindex $flops end] getName]]
        incr chain
    }
    close $report
    puts "scan: $chain chains stitched, report in $report_file"

    # The scan ports move along their stretch of the north edge to stand
    # over their chain's ends, on M5 tracks four apart and clear of the
    # other pins there.
    set dbu [$block getDbUnitsPerMicron]
    set pitch [expr {4 * 48}]
    set track_offset 12
    set span {}
    set taken {}
    foreach bterm [$block getBTerms] {
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {[regexp {^scan_(in|out)\[} [$bterm getName]]} {
            lappend span $x
        } elseif {[[$block getDieArea] yMax] - [$box yMax] < $dbu} {
            lappend taken $x
        }
    }
    set span_left [tcl::mathfunc::min {*}$span]
    set span_right [tcl::mathfunc::max {*}$span]
    set wanted {}
    set chain 0
    foreach entry $chains {
        set flops [lindex $entry 1]
        lappend wanted [list [lindex [[lindex $flops 0] getLocation] 0] "scan_in\[$chain\]"]
        lappend wanted [list [lindex [[lindex $flops end] getLocation] 0] "scan_out\[$chain\]"]
        incr chain
    }
    set top [expr {[[$block getDieArea] yMax] / double($dbu)}]
    set x $span_left
    foreach entry [lsort -integer -index 0 $wanted] {
        lassign $entry want port
        set x [expr {max($x, min($want, $span_right))}]
        set x [expr {$track_offset + ($x - $track_offset + $pitch - 1) / $pitch * $pitch}]
        while {[llength [lmap other $taken { if {abs($other - $x) < $pitch} { set other } else continue }]]} {
            incr x $pitch
        }
        place_pin -pin_name $port -layer M5 -location [list [expr {$x / double($dbu)}] $top] -force_to_die_boundary
        incr x $pitch
    }
}

# ----------------------------------------------------------------------------
# Chain order by clock leaf, after the clock tree
# ----------------------------------------------------------------------------
# The chain's next flop behind a net: the scan flop whose SI the net reaches,
# directly or through buffers and inverters.
proc scan_next_flop {net} {
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            set inst [$term getInst]
            set cell [[$inst getMaster] getName]
            if {[string match SDFH* $cell] && [[$term getMTerm] getName] eq "SI"} { return $inst }
            if {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
                set next [[$inst findITerm Y] getNet]
                if {$next ne "NULL"} { lappend nets $next }
            }
        }
    }
    return ""
}

# Whether a net reaches another through buffers and inverters.
proc scan_reaches {net target} {
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq $target} { return 1 }
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            if {[regexp {^(BUF|INV|CKINV|HB)} [[[$term getInst] getMaster] getName]]} {
                lappend nets [[[$term getInst] findITerm Y] getNet]
            }
        }
    }
    return 0
}

# The terminal that takes a chain's last output: the scan_out port, or the
# input of the buffer that drives it.
proc scan_out_term {block chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set net [$port getNet]
    foreach term [$net getITerms] {
        if {[$term isOutputSignal] && [regexp {^BUF} [[[$term getInst] getMaster] getName]]} {
            return [[$term getInst] findITerm A]
        }
    }
    return $port
}

# Each chain keeps its flops. They are grouped by the leaf net on their
# clock pin, the groups follow one another in the chain's old order (by
# their mean position in it), and a synchronizer's second stage stays
# behind its first. A link between groups goes from the later leaf to the
# earlier one where two groups stand at nearly the same place in the old
# order; the remaining links that run from an earlier leaf to a later one
# are left to hold repair.
proc scan_reorder_by_leaf {report_file} {
    set block [ord::get_db_block]
    set report [open $report_file w]
    puts $report [format "%-6s %6s %7s %12s %12s %14s" chain flops leaves links_before cross_after early_to_late]
    set total_before 0
    set total_after 0
    set total_early 0
    for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
        set in_port [$block findBTerm "scan_in\[$chain\]"]
        set out_term [scan_out_term $block $chain]

        # Walk the chain
        set flops {}
        set first_net "NULL"
        set flop [scan_next_flop [$in_port getNet]]
        while {$flop ne ""} {
            if {$first_net eq "NULL"} { set first_net [[$flop findITerm SI] getNet] }
            lappend flops $flop
            set net [[$flop findITerm QN] getNet]
            if {$net eq "NULL"} break
            set flop [scan_next_flop $net]
        }
        if {![llength $flops]} { error "scan: chain $chain has no flops" }
        if {![scan_reaches [[[lindex $flops end] findITerm QN] getNet] [$out_term getNet]]} {
            error "scan: the walk of chain $chain ends at [[lindex $flops end] getName], away from its scan output"
        }

        # Leaves, with the second stages tied to their first
        set second_of [dict create]
        set is_second [dict create]
        foreach inst $flops {
            if {![string match *first_stage* [$inst getName]]} continue
            set next [scan_reached_flop [[$inst findITerm QN] getNet]]
            if {$next ne "" && $next in $flops} {
                dict set second_of $inst $next
                dict set is_second $next 1
            }
        }
        set position [dict create]
        set leaf_of [dict create]
        set leaf_members [dict create]
        set leaf_sum [dict create]
        set crossings_before 0
        set previous_leaf ""
        set index 0
        foreach inst $flops {
            set leaf [[[$inst findITerm CLK] getNet] getName]
            if {$previous_leaf ne "" && $leaf ne $previous_leaf} { incr crossings_before }
            set previous_leaf $leaf
            dict set position $inst $index
            incr index
            if {[dict exists $is_second $inst]} continue
            dict set leaf_of $inst $leaf
            dict lappend leaf_members $leaf $inst
            dict set leaf_sum $leaf [expr {([dict exists $leaf_sum $leaf] ? [dict get $leaf_sum $leaf] : 0) + [dict get $position $inst]}]
        }
        set arrival [dict create]
        set keyed {}
        dict for {leaf members} $leaf_members {
            set sample [lindex $members 0]
            dict set arrival $leaf [get_property [get_pins "[$sample getName]/CLK"] arrival_min_rise]
            lappend keyed [list [expr {double([dict get $leaf_sum $leaf]) / [llength $members]}] $leaf]
        }
        set keyed [lsort -real -index 0 $keyed]

        # Neighbouring groups within a sixteenth of the chain swap where the
        # link then runs from the later leaf to the earlier one.
        set window [expr {[llength $flops] / 16.0}]
        for {set pass 0} {$pass < 4} {incr pass} {
            for {set i 0} {$i + 2 < [llength $keyed]} {incr i} {
                lassign [lindex $keyed $i] key_a leaf_a
                lassign [lindex $keyed [expr {$i + 1}]] key_b leaf_b
                lassign [lindex $keyed [expr {$i + 2}]] key_c leaf_c
                if {$key_c - $key_a > $window} continue
                set a [dict get $arrival $leaf_a]
                set b [dict get $arrival $leaf_b]
                set c [dict get $arrival $leaf_c]
                if {$a >= $c && $c >= $b && !($a >= $b && $b >= $c)} {
                    set keyed [lreplace $keyed [expr {$i + 1}] [expr {$i + 2}] [lindex $keyed [expr {$i + 2}]] [lindex $keyed [expr {$i + 1}]]]
                }
            }
        }

        set order {}
        foreach entry $keyed {
            set members [lsort -command [list scan_by_position $position] [dict get $leaf_members [lindex $entry 1]]]
            foreach inst $members {
                lappend order $inst
                if {[dict exists $second_of $inst]} { lappend order [dict get $second_of $inst] }
            }
        }
        if {[llength $order] != [llength $flops]} { error "scan: chain $chain lost flops in the new order" }

        # Stitch again
        foreach inst $flops { [$inst findITerm SI] disconnect }
        set source $first_net
        set crossings_after 0
        set early_to_late 0
        set previous ""
        foreach inst $order {
            [$inst findITerm SI] connect $source
            if {$previous ne ""} {
                set leaf_a [[[$previous findITerm CLK] getNet] getName]
                set leaf_b [[[$inst findITerm CLK] getNet] getName]
                if {$leaf_a ne $leaf_b} {
                    incr crossings_after
                    set launch [get_property [get_pins "[$previous getName]/CLK"] arrival_min_rise]
                    set capture [get_property [get_pins "[$inst getName]/CLK"] arrival_min_rise]
                    if {$launch < $capture} { incr early_to_late }
                }
            }
            set previous $inst
            set source [[$inst findITerm QN] getNet]
            if {$source eq "NULL"} {
                set source [odb::dbNet_create $block "[$inst getName]_scan"]
                [$inst findITerm QN] connect $source
            }
        }
        if {[$out_term getNet] ne $source} {
            $out_term disconnect
            $out_term connect $source
        }
        puts $report [format "%-6d %6d %7d %12d %12d %14d" $chain [llength $flops] [dict size $leaf_members] \
            $crossings_before $crossings_after $early_to_late]
        incr total_before $crossings_before
        incr total_after $crossings_after
        incr total_early $early_to_late
    }

    # Buffers and inverters left without loads go, with their nets.
    set removed 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [$block getInsts] {
            if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
            set output [$inst findITerm Y]
            set net [$output getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
            set input [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
            if {$input ne "NULL" && ![llength [$input getITerms]] && ![llength [$input getBTerms]]} { odb::dbNet_destroy $input }
            incr removed
            set changed 1
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
        set terms [$net getITerms]
        if {[llength $terms] == 1 && [[lindex $terms 0] isOutputSignal]
                && [string match SDFH* [[[[lindex $terms 0] getInst] getMaster] getName]]} {
            [lindex $terms 0] disconnect
            odb::dbNet_destroy $net
        }
    }
    puts $report [format "%-6s %6s %7s %12d %12d %14d" all "" "" $total_before $total_after $total_early]
    close $report
    puts "scan: chains ordered by clock leaf, links across leaves $total_before before and $total_after after, $total_early from an earlier leaf to a later one, $removed buffers without loads removed"
}

proc scan_by_position {position a b} {
    expr {[dict get $position $a] - [dict get $position $b]}
}
