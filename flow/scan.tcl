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
