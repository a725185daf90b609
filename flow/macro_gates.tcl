# ============================================================================
# macro_gates.tcl : SRAM clock gates beside their clock pins
# ============================================================================

# Each SRAM clock gate with the macro clock pin that its output reaches,
# directly or through one buffer.
proc macro_gate_pairs {} {
    global sram_masters
    set pairs {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} continue
        set pin ""
        set buffer ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            set load [$term getInst]
            if {[[$load getMaster] getName] in $sram_masters} { set pin $term; continue }
            if {[regexp {^(BUF|CKBUF)} [[$load getMaster] getName]]} {
                foreach far [[[$load findITerm Y] getNet] getITerms] {
                    if {[[[$far getInst] getMaster] getName] in $sram_masters} { set pin $far; set buffer $load }
                }
            }
        }
        if {$pin ne ""} { lappend pairs [list $inst $pin $buffer] }
    }
    return $pairs
}

# Gaps between facing macros under 30 um wide: the macro channels, which
# carry the pin wiring and get no gate.
proc macro_gaps {} {
    global sram_masters
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $sram_masters} { lappend boxes [$inst getBBox] }
    }
    set gaps {}
    foreach a $boxes {
        foreach b $boxes {
            if {$a eq $b} continue
            set gap_x [expr {[$b xMin] - [$a xMax]}]
            set low_y [expr {max([$a yMin], [$b yMin])}]
            set high_y [expr {min([$a yMax], [$b yMax])}]
            if {$gap_x >= 0 && $gap_x < 30 * $dbu && $high_y > $low_y} {
                lappend gaps [list [$a xMax] $low_y [$b xMin] $high_y]
            }
            set gap_y [expr {[$b yMin] - [$a yMax]}]
            set low_x [expr {max([$a xMin], [$b xMin])}]
            set high_x [expr {min([$a xMax], [$b xMax])}]
            if {$gap_y >= 0 && $gap_y < 30 * $dbu && $high_x > $low_x} {
                lappend gaps [list $low_x [$a yMax] $high_x [$b yMin]]
            }
        }
    }
    return $gaps
}

# A point just outside the macro, at a given depth beyond the edge nearest
# the pin that lies in no macro channel, and the side of the macro on which
# it lies. A pin near a corner of a channel side thus gets its gate over the
# macro's other edge, out of the channel.
proc macro_gate_point {pin depth} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set macro [[$pin getInst] getBBox]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set offset [expr {round($depth * $dbu)}]
    set inset [expr {round(1.5 * $dbu)}]
    set inner_x [expr {min(max($x, [$macro xMin] + $inset), [$macro xMax] - $inset)}]
    set inner_y [expr {min(max($y, [$macro yMin] + $inset), [$macro yMax] - $inset)}]
    set candidates {}
    foreach {side px py} [list \
            west  [expr {[$macro xMin] - $offset}] $inner_y  east  [expr {[$macro xMax] + $offset}] $inner_y \
            south $inner_x [expr {[$macro yMin] - $offset}]  north $inner_x [expr {[$macro yMax] + $offset}]] {
        lappend candidates [list [expr {abs($px - $x) + abs($py - $y)}] $px $py $side]
    }
    set candidates [lsort -integer -index 0 $candidates]
    foreach candidate $candidates {
        lassign $candidate distance px py side
        if {$distance > 10 * $dbu} break
        set free 1
        foreach gap $::macro_gate_gaps {
            lassign $gap x0 y0 x1 y1
            if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} { set free 0 }
        }
        if {$free} { return [list $px $py $side] }
    }
    return [lrange [lindex $candidates 0] 1 3]
}

# After global placement the gates move beside their pins, and the
# legalizer settles them.
proc macro_gates_place {} {
    set ::macro_gate_gaps [macro_gaps]
    set count 0
    foreach pair [macro_gate_pairs] {
        lassign $pair gate pin
        lassign [macro_gate_point $pin 1.0] x y side
        set master [$gate getMaster]
        if {$side eq "west"} { set x [expr {$x - [$master getWidth]}] }
        if {$side eq "south"} { set y [expr {$y - [$master getHeight]}] }
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        incr count
    }
    puts "macro gates: $count gates moved beside their macro clock pins"
    if {$count != 26} { error "macro gates: $count gates found beside macros, 26 expected" }
}

# After the tree, a gate that drives its macro pin directly gets a buffer
# between them, since the gate cell alone would give the pin about 270 ps
# of slew at the slow corner.
proc macro_gates_buffer {buffer_cell} {
    set ::macro_gate_gaps [macro_gaps]
    set added 0
    foreach pair [macro_gate_pairs] {
        lassign $pair gate pin buffer
        if {$buffer ne ""} continue
        lassign [macro_gate_point $pin 1.0] x y
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        set name [$gate getName]
        regsub {\.u_clock_gate\.u_cell$} $name {} owner
        insert_buffer -buffer_cell $buffer_cell -net [get_nets [[$pin getNet] getName]] \
            -load_pins [get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name "${owner}.macro_clock_buffer" -net_name "${owner}.macro_clock"
        incr added
    }
    puts "macro gates: $added buffers added between gates and macro clock pins"
}
