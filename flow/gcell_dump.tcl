# ============================================================================
# gcell_dump.tcl : guides, pins, cells and track blockages by window
# ============================================================================

# DUMP_DB is the database to read. DUMP_WINDOW is x0 y0 x1 y1 in um, and
# only guides and power shapes inside it are written.
read_db $::env(DUMP_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out_dir $::env(DUMP_DIR)
file mkdir $out_dir
lassign $::env(DUMP_WINDOW) window_x0 window_y0 window_x1 window_y1
set window [lmap value $::env(DUMP_WINDOW) { expr {round($value * $dbu)} }]
lassign $window wx0 wy0 wx1 wy1

proc in_window {box} {
    expr {[$box xMin] < $::wx1 && [$box xMax] > $::wx0 && [$box yMin] < $::wy1 && [$box yMax] > $::wy0}
}

# Cells, with their group
set file [open $out_dir/cells.txt w]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set master [$inst getMaster]
    set group [$inst getGroup]
    set group_name [expr {$group eq "NULL" ? "-" : [$group getName]}]
    puts $file "[$inst getName] [$master getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group_name [$inst getSourceType]"
}
close $file

# Tracks of the routing layers
set file [open $out_dir/tracks.txt w]
foreach grid [$block getTrackGrids] {
    set layer [$grid getTechLayer]
    puts $file "[$layer getName] [$layer getDirection] x {[$grid getGridX]} y {[$grid getGridY]}"
}
set grid [$block getGCellGrid]
if {$grid ne "NULL"} {
    puts $file "gcell x [lindex [$grid getGridX] 1] y [lindex [$grid getGridY] 1]"
}
close $file

# Obstructions by layer: macro views, routing obstructions and power wires
set file [open $out_dir/blockages.txt w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {![in_window [$inst getBBox]]} continue
    set box [$inst getBBox]
    set mirrored [expr {[$inst getOrient] eq "MY"}]
    set shapes {}
    foreach obstruction [$master getObstructions] {
        lappend shapes macro $obstruction
    }
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach geometry [$mpin getGeometry] { lappend shapes macro_pin $geometry }
        }
    }
    foreach {kind shape} $shapes {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL"} continue
        if {$mirrored} {
            set x0 [expr {[$box xMax] - [$shape xMax]}]
            set x1 [expr {[$box xMax] - [$shape xMin]}]
        } else {
            set x0 [expr {[$box xMin] + [$shape xMin]}]
            set x1 [expr {[$box xMin] + [$shape xMax]}]
        }
        puts $file "$kind [$layer getName] $x0 [expr {[$box yMin] + [$shape yMin]}] $x1 [expr {[$box yMin] + [$shape yMax]}] [$inst getName]"
    }
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[in_window $box]} {
        puts $file "obstruction [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            if {![in_window $wire]} continue
            puts $file "power [[$wire getTechLayer] getName] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]"
        }
    }
}
close $file

# Guides in the window, and the pins of every net that has one
set guide_file [open $out_dir/guides.txt w]
set pin_file [open $out_dir/pins.txt w]
foreach net [$block getNets] {
    set found 0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        if {![in_window $box]} continue
        puts $guide_file "[$net getName] [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        set found 1
    }
    if {!$found} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set mterm [$iterm getMTerm]
        set layers [lsort -unique [lmap mpin [$mterm getMPins] {
            set names {}
            foreach geometry [$mpin getGeometry] {
                if {[$geometry getTechLayer] ne "NULL"} { lappend names [[$geometry getTechLayer] getName] }
            }
            join [lsort -unique $names] ,
        }]]
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} {
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        puts $pin_file "[$net getName] [$inst getName] [[$inst getMaster] getName] [$mterm getName] [$iterm getIoType] [join $layers ,] $x $y"
    }
    foreach bterm [$net getBTerms] {
        set layers {}
        set x 0
        set y 0
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend layers [[$box getTechLayer] getName]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        puts $pin_file "[$net getName] PIN [$bterm getName] [$bterm getName] [$bterm getIoType] [join [lsort -unique $layers] ,] $x $y"
    }
}
close $guide_file
close $pin_file
puts "gcell_dump: window $::env(DUMP_WINDOW) written to $out_dir"

# Hold buffers by the pin that their chain ends on
set file [open $out_dir/hold_sinks.txt w]
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set sinks {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load getIoType] ne "INPUT"} continue
            set load_inst [$load getInst]
            if {[string match hold* [$load_inst getName]]} {
                lappend sinks "[$load_inst getName]:hold"
            } else {
                lappend sinks "[$load_inst getName]:[[$load getMTerm] getName]"
            }
        }
    }
    puts $file "[$inst getName] $sinks"
}
close $file
