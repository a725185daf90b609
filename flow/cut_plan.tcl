# ============================================================================
# cut_plan.tcl : planned wires across vertical cuts of the floorplan
# ============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc microns {value} { expr {$value / double($::dbu)} }

# ----------------------------------------------------------------------------
# Bands and their tracks
# ----------------------------------------------------------------------------
# A band's horizontal tracks at a vertical cut, after the power straps and
# the routing stage's reserve (a quarter of M2 to M5, 15% of M6 and M7).
# Over a macro only M6 is free. Straps take about 5% of M6, and the M1 and
# M2 rails one M2 track in eight.
set row_heights {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        lappend row_heights [microns [[$inst getBBox] yMin]] [microns [[$inst getBBox] yMax]]
    }
}
set south_row_y [tcl::mathfunc::min {*}$row_heights]
set north_top   [tcl::mathfunc::max {*}$row_heights]
set rows_top    [expr {$south_row_y + 84.0}]
set north_row_y [expr {$north_top - 84.0}]
set core_top    [microns [[$block getCoreArea] yMax]]
set bands [list \
    strip   2.16         $south_row_y {M2 M4 M6} \
    south   $south_row_y $rows_top    {M6} \
    between $rows_top    $north_row_y {M2 M4 M6} \
    north   $north_row_y $core_top    {M6}]
set layer_pitch  {M2 0.0386 M4 0.048 M6 0.064}
set layer_share  {M2 0.656 M4 0.75 M6 0.807}
proc band_tracks {y0 y1 layers} {
    set tracks 0.0
    foreach layer $layers {
        set tracks [expr {$tracks + ($y1 - $y0) / [dict get $::layer_pitch $layer] * [dict get $::layer_share $layer]}]
    }
    expr {round($tracks)}
}

# ----------------------------------------------------------------------------
# Planned place of every cell
# ----------------------------------------------------------------------------
# Before placement a cell's place is its plan's: a port's pin, a macro
# pin, the box of its fence, the macro pin that it reads or writes, or else
# the region of its unit. A place is an x and a span of heights.
set core_notch_x 252.72
set homes [dict create]
foreach box [list \
    {west        u_ingress u_parser} \
    {column      u_tracker u_egress top} \
    {field       u_staging u_header_store} \
    {below_notch u_axi_writer u_page_pools u_host_link u_core_reset_sync u_host_reset_sync u_core_host_reset_sync}] {
    foreach unit [lrange $box 1 end] { dict set homes $unit [lindex $box 0] }
}

# Region boxes come from the floorplan's own regions where it made them.
proc box_of_region {name} {
    foreach region [$::block getRegions] {
        if {[$region getName] eq $name} {
            set box [lindex [$region getBoundaries] 0]
            return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
        }
    }
    return {}
}
set macro_left  1e9
set south_right 0.0
set north_right 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[microns [$box yMin]] > $core_notch_x} continue
    if {![string match u_staging* [$inst getName]] && ![string match u_header_store* [$inst getName]]} continue
    set macro_left [expr {min($macro_left, [microns [$box xMin]])}]
    if {[string match u_staging* [$inst getName]]} {
        set south_right [expr {max($south_right, [microns [$box xMax]])}]
    } else {
        set north_right [expr {max($north_right, [microns [$box xMax]])}]
    }
}
set west_x   [expr {$macro_left / 2}]
set column_x [expr {($north_right + $core_notch_x) / 2}]
set field_x  [expr {($macro_left + $north_right) / 2}]
set notch_x  [expr {($core_notch_x + 362.0) / 2}]
set home_place [dict create \
    west        [list $west_x $west_x 2.16 $core_top] \
    column      [list $column_x $column_x 2.16 $core_top] \
    field       [list $field_x $field_x $rows_top $north_row_y] \
    below_notch [list $notch_x $notch_x 2.16 $north_row_y]]

proc unit_of {name} {
    set unit [lindex [split $name .] 0]
    regsub {\\?\[.*} $unit {} unit
    expr {[string match u_* $unit] ? $unit : "top"}
}

proc macro_pin_place {iterm} {
    set inst [$iterm getInst]
    set box [$iterm getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    list $x $x $y $y
}

# A cell on a macro's data or address net spans the macro pins that it
# reaches. Clock, reset and enable trees reach every macro and place
# nothing.
set tree_terms 64
set macro_pins [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {[[$cell getMaster] isBlock]} continue
            dict lappend macro_pins [$cell getName] [macro_pin_place $iterm]
        }
    }
}
set macro_neighbour [dict create]
dict for {name places} $macro_pins {
    set xs [lmap place $places { lindex $place 0 }]
    set ys [lmap place $places { lindex $place 2 }]
    dict set macro_neighbour $name [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
        [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}

# A buffer or inverter that has no place of its own stands by its driver.
proc fixed_place {inst} {
    set group [$inst getGroup]
    if {$group ne "NULL" && [$group getRegion] ne "NULL"} {
        set box [lindex [[$group getRegion] getBoundaries] 0]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        return [list $x $x [microns [$box yMin]] [microns [$box yMax]]]
    }
    set name [$inst getName]
    if {[dict exists $::macro_neighbour $name]} { return [dict get $::macro_neighbour $name] }
    return {}
}
proc cell_place {inst} {
    set place [fixed_place $inst]
    if {[llength $place]} { return $place }
    if {[string match {INV*} [[$inst getMaster] getName]] || [string match {BUF*} [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
            foreach other [[$iterm getNet] getITerms] {
                if {[$other getIoType] ne "OUTPUT"} continue
                set place [fixed_place [$other getInst]]
                if {[llength $place]} { return $place }
            }
        }
    }
    set unit [unit_of [$inst getName]]
    set home [expr {[dict exists $::homes $unit] ? [dict get $::homes $unit] : "column"}]
    dict get $::home_place $home
}

# ----------------------------------------------------------------------------
# Cuts
# ----------------------------------------------------------------------------
# The middle of every macro of the two rows, of every gap between them (pin
# channels and the bay), and the notch's inner corner. Cuts at the macro
# edges would split the pin channels' own wiring.
set edges {}
set cuts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[microns [$box xMax]] > $core_notch_x} continue
    lappend edges [microns [$box xMin]] [microns [$box xMax]]
    lappend cuts [format %.2f [microns [expr {([$box xMin] + [$box xMax]) / 2}]]]
}
set edges [lsort -real -unique [lmap x $edges { format %.2f $x }]]
for {set i 1} {$i < [llength $edges]} {incr i} {
    set gap [expr {[lindex $edges $i] - [lindex $edges $i-1]}]
    if {$gap > 1.0} { lappend cuts [format %.2f [expr {([lindex $edges $i] + [lindex $edges $i-1]) / 2}]] }
}
lappend cuts [format %.2f $core_notch_x]
set cuts [lsort -real -unique $cuts]

# ----------------------------------------------------------------------------
# Nets across the cuts
# ----------------------------------------------------------------------------
# A net's wire runs from its westmost to its eastmost place. It is held to
# a row, or to the strip under the south row, when every place of a fixed
# height lies there. Otherwise it is free to run in any band, and it is
# counted against the cut's tracks in all of them. Places in a region of the
# core's height can meet a wire at any height.
proc net_band {places} {
    set heights {}
    foreach place $places {
        lassign $place x0 x1 y0 y1
        if {$y1 - $y0 > 100.0} continue
        lappend heights [expr {($y0 + $y1) / 2}]
    }
    if {![llength $heights]} { return free }
    set low  [tcl::mathfunc::min {*}$heights]
    set high [tcl::mathfunc::max {*}$heights]
    if {$high < $::south_row_y} { return strip }
    if {$high <= $::rows_top}   { return south }
    if {$low >= $::north_row_y} { return north }
    return free
}

set count [dict create]
set trees 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set places {}
    set units {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend units [unit_of [$inst getName]]
        if {[[$inst getMaster] isBlock]} {
            lappend places [macro_pin_place $iterm]
        } else {
            lappend places [cell_place $inst]
        }
    }
    foreach bterm [$net getBTerms] {
        lappend units port
        foreach pin [$bterm getBPins] {
            set box [$pin getBBox]
            set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            lappend places [list $x $x $y $y]
        }
    }
    if {[llength $places] < 2} continue
    if {[llength $places] > $tree_terms} {
        incr trees
        continue
    }
    set west [tcl::mathfunc::min {*}[lmap place $places { lindex $place 0 }]]
    set east [tcl::mathfunc::max {*}[lmap place $places { lindex $place 1 }]]
    if {$east - $west < 0.5} continue
    set band [net_band $places]
    foreach x $cuts {
        if {$west < $x && $x < $east} {
            dict incr count "$x $band"
            set class [join [lsort -unique $units] +]
            if {![info exists class_count($x,$band,$class)]} { set class_count($x,$band,$class) 0 }
            incr class_count($x,$band,$class)
            if {[info exists ::env(CUT_PLAN_TRACE)] && "$x $band $class" eq $::env(CUT_PLAN_TRACE) && $class_count($x,$band,$class) <= 6} {
                puts "cut_plan: [$net getName] [lmap place $places { format {%.1f-%.1f/%.0f-%.0f} {*}$place }]"
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
# A row's band keeps M2 and M4 where the cut passes a gap between macros.
set row_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend row_macros [$inst getBBox] }
}
proc over_macro {x y0 y1} {
    foreach box $::row_macros {
        if {[microns [$box xMin]] < $x && $x < [microns [$box xMax]] && \
            [microns [$box yMin]] < $y1 && $y0 < [microns [$box yMax]]} { return 1 }
    }
    return 0
}

set report [open $::env(FLOW_REPORTS)/cut_plan.txt w]
puts $report "planned nets across vertical cuts, against the band's horizontal tracks"
puts $report [format "%8s  %-8s %6s %7s %6s  %s" x band nets tracks share "largest classes of nets"]
foreach x $cuts {
    set all_tracks 0
    set all_nets 0
    foreach band {strip south between north free} {
        if {$band ne "free"} {
            set layers [lindex $bands [expr {[lsearch $bands $band] + 3}]]
            set y0 [lindex $bands [expr {[lsearch $bands $band] + 1}]]
            set y1 [lindex $bands [expr {[lsearch $bands $band] + 2}]]
            if {$x >= $core_notch_x && $y0 >= $north_row_y} continue
            if {$band in {south north} && ![over_macro $x $y0 $y1]} { set layers {M2 M4 M6} }
            set tracks [band_tracks $y0 $y1 $layers]
            incr all_tracks $tracks
        }
        set nets [expr {[dict exists $count "$x $band"] ? [dict get $count "$x $band"] : 0}]
        incr all_nets $nets
        if {$band eq "between"} continue
        if {$band eq "free"} {
            set tracks $all_tracks
            set nets $all_nets
        }
        set top {}
        foreach key [array names class_count $x,$band,*] {
            lappend top [list [lindex [split $key ,] 2] $class_count($key)]
        }
        set top [join [lrange [lsort -index 1 -integer -decreasing $top] 0 3] ", "]
        puts $report [format "%8.2f  %-8s %6d %7d %5.0f%%  %s" $x [expr {$band eq "free" ? "all" : $band}] $nets $tracks [expr {100.0 * $nets / $tracks}] $top]
    }
}
puts $report "nets of over $tree_terms pins, left out as trees: $trees"
close $report
puts "cut_plan: [llength $cuts] cuts, table in $::env(FLOW_REPORTS)/cut_plan.txt"
