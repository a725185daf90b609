#!/usr/bin/env tclsh
# ============================================================================
# check_macros_supply.tcl : macro legality and supply connection
# ============================================================================

# Under a plain tclsh the script starts again inside openroad, which reads
# the layout.
if {[info commands ord::get_db] eq ""} {
    if {[llength $argv] != 1} {
        puts stderr "usage: check_macros_supply.tcl LAYOUT.def"
        exit 2
    }
    set ::env(CHECK_DEF) [lindex $argv 0]
    set status [catch {exec openroad -no_init -no_splash -exit [info script] >@ stdout 2>@ stderr} result options]
    if {$status} {
        set code [lindex [dict get $options -errorcode] end]
        exit [expr {[string is integer -strict $code] && $code != 0 ? $code : 1}]
    }
    exit 0
}

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set failures 0

proc check {name ok detail} {
    puts [format "%-4s %-18s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
    if {!$ok} { incr ::failures }
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
    read_lef $platform_dir/lef/$sram.lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set outline {}
set points [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    lappend outline [list [$point getX] [$point getY]]
}

# Even-odd rule, for a point that lies on no edge
proc inside_outline {x y} {
    set inside 0
    set previous [lindex $::outline end]
    foreach corner $::outline {
        lassign $previous x0 y0
        lassign $corner x1 y1
        if {($y0 > $y) != ($y1 > $y) && $x < $x0 + double($x1 - $x0) * ($y - $y0) / ($y1 - $y0)} {
            set inside [expr {!$inside}]
        }
        set previous $corner
    }
    return $inside
}

# A rectangle lies in a rectilinear outline when its corners do and no
# corner of the outline lies within it. The corners are taken one unit
# inside so that none falls on an edge.
proc box_in_outline {box} {
    set x0 [expr {[$box xMin] + 1}]
    set y0 [expr {[$box yMin] + 1}]
    set x1 [expr {[$box xMax] - 1}]
    set y1 [expr {[$box yMax] - 1}]
    foreach {x y} [list $x0 $y0 $x1 $y0 $x1 $y1 $x0 $y1] {
        if {![inside_outline $x $y]} { return 0 }
    }
    foreach corner $::outline {
        lassign $corner x y
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 0 }
    }
    return 1
}

set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]

set loose {}
set outside {}
foreach inst $macros {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} { lappend loose [$inst getName] }
    if {![box_in_outline [$inst getBBox]]} { lappend outside [$inst getName] }
}
check macro_fixed [expr {[llength $macros] && ![llength $loose]}] \
    "[llength $macros] macros, [llength $loose] not fixed [lrange $loose 0 2]"
check macro_outline [expr {![llength $outside]}] \
    "[llength $outside] macros not wholly inside the die outline [lrange $outside 0 2]"

set overlaps {}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set box [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set other [[lindex $macros $j] getBBox]
        if {[$box xMax] > [$other xMin] && [$other xMax] > [$box xMin] \
                && [$box yMax] > [$other yMin] && [$other yMax] > [$box yMin]} {
            lappend overlaps "[[lindex $macros $i] getName]/[[lindex $macros $j] getName]"
        }
    }
}
check macro_overlap [expr {![llength $overlaps]}] "[llength $overlaps] overlapping macro pairs [lrange $overlaps 0 1]"

# ----------------------------------------------------------------------------
# Supply
# ----------------------------------------------------------------------------
set unconnected {}
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        set kind [[$term getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            lappend unconnected "[$inst getName]/[[$term getMTerm] getName]"
        }
    }
}
check supply_pins [expr {![llength $unconnected]}] \
    "[llength $unconnected] supply pins off a supply net of their kind [lrange $unconnected 0 2]"

set supply_nets [lmap net [$block getNets] { if {[$net getSigType] ni {POWER GROUND}} continue; set net }]
check supply_nets [expr {[llength $supply_nets] >= 2}] \
    "supply nets: [join [lmap net $supply_nets { $net getName }] {, }]"

# check_power_grid traces each net's shapes from its block pins and lists
# shapes and instances that they do not reach, macro pins included. Its
# markers go to a file and are counted here.
suppress_message PSM 38
suppress_message PSM 39
foreach net $supply_nets {
    set name [$net getName]
    check "pins $name" [expr {[llength [$net getBTerms]] > 0}] "[llength [$net getBTerms]] block pins"

    close [file tempfile markers_file]
    set status [catch {check_power_grid -net $name -error_file $markers_file} result]
    set markers [open $markers_file]
    set shapes 0
    set instances {}
    while {[gets $markers line] >= 0} {
        if {[string match "*Unconnected shape*" $line]} { incr shapes }
        if {[regexp {srcs: inst:(\S+)} $line -> inst]} { lappend instances $inst }
    }
    close $markers
    file delete $markers_file
    check "grid $name" [expr {!$status && $result eq "1" && !$shapes && ![llength $instances]}] \
        "[expr {$status ? "$result, " : ""}]$shapes loose shapes, [llength $instances] unconnected instances [lrange $instances 0 2]"
}

puts [expr {$failures ? "check_macros_supply: $failures failed" : "check_macros_supply: all passed"}]
exit [expr {$failures ? 1 : 0}]
