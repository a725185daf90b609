#!/usr/bin/env tclsh
# ============================================================================
# check_floorplan.tcl : placed layout against floorplan and scan targets
# ============================================================================

# Under a plain tclsh the script starts again inside openroad, which reads
# the layout. Arguments pass through the environment.
if {[info commands ord::get_db] eq ""} {
    if {[llength $argv] < 1} {
        puts stderr "usage: check_floorplan.tcl PLACED.def \[SYNTH.v\]"
        exit 2
    }
    set ::env(CHECK_DEF) [lindex $argv 0]
    set ::env(CHECK_NETLIST) [expr {[llength $argv] > 1 ? [lindex $argv 1] : "build/synth/kangra_hds.v"}]
    set status [catch {exec openroad -no_init -no_splash -exit [info script] >@ stdout 2>@ stderr} result options]
    if {$status} {
        set code [lindex [dict get $options -errorcode] end]
        exit [expr {[string is integer -strict $code] ? $code : 1}]
    }
    exit 0
}

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set project_dir [file dirname [file dirname [file normalize [info script]]]]
set failures 0

proc check {name ok detail} {
    puts [format "%-4s %-22s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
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
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The die is an L: a 2:1 rectangle less a north-east notch of at least
# 0.35 W by 0.45 H. The aspect may sit one 2.16 um step off, and the notch
# may exceed each share by less than one step.
set step 2.16
set die [$block getDieArea]
set width  [um [$die dx]]
set height [um [$die dy]]
set corners {}
set points [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    set corner [list [um [$point getX]] [um [$point getY]]]
    if {$corner ne [lindex $corners 0]} { lappend corners $corner }
}
set notch_x ""
set notch_y ""
foreach corner $corners {
    lassign $corner x y
    if {$x > 0.0 && $x < $width - 0.01 && $y > 0.0 && $y < $height - 0.01} {
        set notch_x $x
        set notch_y $y
    }
}
check outline_shape [expr {[llength $corners] == 6 && $notch_x ne ""}] \
    "[llength $corners] corners, die [format %.2f $width] x [format %.2f $height] um"
if {$notch_x eq ""} {
    set notch_x $width
    set notch_y $height
}
check outline_aspect [expr {abs($height - $width / 2.0) <= $step}] \
    [format "H %.2f um against W/2 %.2f um" $height [expr {$width / 2.0}]]
set notch_width  [expr {$width - $notch_x}]
set notch_height [expr {$height - $notch_y}]
check outline_notch [expr {$notch_width >= 0.35 * $width && $notch_width < 0.35 * $width + $step
                            && $notch_height >= 0.45 * $height && $notch_height < 0.45 * $height + $step}] \
    [format "notch %.2f x %.2f um, at least %.2f x %.2f um" $notch_width $notch_height [expr {0.35 * $width}] [expr {0.45 * $height}]]
set l_area [expr {$width * $height - $notch_width * $notch_height}]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# The outline follows from the synthesized cell and macro area at 62% of the
# L's own area. Placement may add scan, taps and buffers on top of that.
set master_area [dict create]
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        dict set master_area [$master getName] [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set synth_area 0.0
set netlist [open $::env(CHECK_NETLIST)]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s+(\w+)\s+\S+\s+\($} $line -> cell] && [dict exists $master_area $cell]} {
        set synth_area [expr {$synth_area + [dict get $master_area $cell]}]
    }
}
close $netlist
set synth_utilization [expr {100.0 * $synth_area / $l_area}]
check outline_utilization [expr {abs($synth_utilization - 62.0) <= 2.0}] \
    [format "synthesized cells and macros %.0f um2 take %.1f%% of the L (%.0f um2), target 62%%" \
        $synth_area $synth_utilization $l_area]

set placed_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] ne "CORE_SPACER"} {
        lappend cells $inst
    }
    if {[$master getType] ne "CORE_SPACER"} {
        set placed_area [expr {$placed_area + [dict get $master_area [$master getName]]}]
    }
}
set placed_utilization [expr {100.0 * $placed_area / $l_area}]
check placed_utilization [expr {$placed_utilization <= 75.0}] \
    [format "placed cells, taps and macros take %.1f%% of the L, at most 75%%" $placed_utilization]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Macros stand at R0 or MY, and each faces its partner across a pin channel:
# an MY macro has its pins on the east edge, an R0 macro on the west edge.
set bad_orient {}
foreach inst $macros {
    if {[$inst getOrient] ni {R0 MY}} { lappend bad_orient "[$inst getName] [$inst getOrient]" }
}
check macro_orientation [expr {[llength $macros] == 26 && ![llength $bad_orient]}] \
    "[llength $macros] macros, [llength $bad_orient] not at R0 or MY [lrange $bad_orient 0 2]"

set unfaced {}
foreach inst $macros {
    set box [$inst getBBox]
    set facing ""
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other eq $inst || [$other_box yMin] != [$box yMin]} continue
        if {[$inst getOrient] eq "MY" && [$other getOrient] eq "R0"} {
            set gap [um [expr {[$other_box xMin] - [$box xMax]}]]
        } elseif {[$inst getOrient] eq "R0" && [$other getOrient] eq "MY"} {
            set gap [um [expr {[$box xMin] - [$other_box xMax]}]]
        } else {
            continue
        }
        if {$gap >= 4.0 && $gap <= 16.0} { set facing [$other getName] }
    }
    if {$facing eq ""} { lappend unfaced [$inst getName] }
}
check macro_pairs [expr {![llength $unfaced]}] \
    "[llength $unfaced] macros without a partner across a 4 to 16 um pin channel [lrange $unfaced 0 1]"

# No standard cell within the macros' halo of 1 um.
set halo [expr {round(1.0 * $dbu)}]
set intruders 0
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach cell $cells {
        set cell_box [$cell getBBox]
        if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
            incr intruders
        }
    }
}
check macro_halo [expr {$intruders == 0}] "$intruders cells inside a macro's 1 um halo"

# Each pin channel mouth carries a soft blockage.
set soft {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { lappend soft [$blockage getBBox] }
}
set bare 0
set channels 0
foreach inst $macros {
    if {[$inst getOrient] ne "MY"} continue
    set box [$inst getBBox]
    incr channels
    set covered 0
    foreach mouth $soft {
        if {[$mouth xMin] >= [$box xMax] - 1 && [$mouth xMin] <= [$box xMax] + 1} { set covered 1 }
    }
    if {!$covered} { incr bare }
}
check channel_mouths [expr {$channels > 0 && $bare == 0}] "$channels pin channels, $bare without a soft blockage at the mouth"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set sides {
    mac_rx_*   west  "west edge"
    axi_aw*    south "south edge, below the notch"
    axi_b*     south "south edge, below the notch"
    axi_w*     field "south edge, under the staging row"
    ntf_*      east  "east edge, below the notch"
    hlink_*    east  "east edge, below the notch"
    scan_*     north "north edge, west of the notch"
    test_mode  north "north edge, west of the notch"
}
foreach {pattern side text} $sides {
    set wrong {}
    set count 0
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        incr count
        set box [$bterm getBBox]
        set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        switch $side {
            west  { set ok [expr {$x < 0.5}] }
            south { set ok [expr {$y < 0.5 && $x > $notch_x}] }
            field { set ok [expr {$y < 0.5 && $x < $notch_x}] }
            east  { set ok [expr {$x > $width - 0.5 && $y < $notch_y}] }
            north { set ok [expr {$y > $height - 0.5 && $x < $notch_x}] }
        }
        if {!$ok} { lappend wrong [$bterm getName] }
    }
    check "pins $pattern" [expr {$count > 0 && ![llength $wrong]}] \
        "$count pins, [llength $wrong] off the $text [lrange $wrong 0 1]"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq ""} { return "" }
        set cell [[$driver getMaster] getName]
        if {[string match ICG* $cell]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# The next scan flop, or the scan_out port, behind a net. Repair may have put
# buffers or inverter pairs on the way.
proc chain_next {net index} {
    set queue [list $net]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_out\[$index\]"} { return PORT }
        }
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            set inst [$term getInst]
            set cell [[$inst getMaster] getName]
            set pin [[$term getMTerm] getName]
            if {[string match SDFH* $cell] && $pin eq "SI"} { return $inst }
            if {[regexp {^(BUF|INV|CKINV|HB)} $cell]} { lappend queue [[$inst findITerm Y] getNet] }
        }
    }
    return ""
}

# Follows a chain from its scan_in port through SI and QN to scan_out.
proc trace_chain {index} {
    set net [[$::block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    while {[llength $flops] <= 100000} {
        set next [chain_next $net $index]
        if {$next eq "PORT"} { return $flops }
        if {$next eq ""} { return [concat $flops BROKEN] }
        lappend flops $next
        set net [[$next findITerm QN] getNet]
    }
    return [concat $flops BROKEN]
}

set scan_flops 0
foreach inst $cells {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
set chained 0
set broken {}
set mixed {}
set bad_ends {}
set clocks_of {}
for {set index 0} {$index < 32} {incr index} {
    if {[$block findBTerm "scan_in\[$index\]"] eq "NULL"} {
        lappend broken $index
        continue
    }
    set flops [trace_chain $index]
    if {[lindex $flops end] eq "BROKEN" || ![llength $flops]} {
        lappend broken $index
        continue
    }
    incr chained [llength $flops]
    set clocks [lsort -unique [lmap inst $flops { clock_port [$inst findITerm CLK] }]]
    if {[llength $clocks] != 1} { lappend mixed $index }
    lappend clocks_of [lindex $clocks 0]
    if {[string match *first_stage* [[lindex $flops end] getName]]} { lappend bad_ends $index }
}
check scan_chains [expr {![llength $broken]}] "32 chains expected, broken or missing: [lrange $broken 0 5]"
check scan_coverage [expr {$scan_flops > 0 && $chained == $scan_flops}] "$chained of $scan_flops scan flops in chains"
check scan_clocks [expr {![llength $broken] && ![llength $mixed] && [lindex $clocks_of end] eq "host_clk" \
    && [llength [lsearch -all $clocks_of host_clk]] == 1}] \
    "one clock per chain, host_clk on the last chain alone; mixed: [lrange $mixed 0 5]"
check scan_ends [expr {![llength $bad_ends]}] "chains that end on a synchronizer first stage: [lrange $bad_ends 0 5]"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# Signals stay on M7 and below, as the limits' top layer says, and the grid
# reaches M9. The flow's layer setting must agree with the limits.
set limits [open $project_dir/signoff/kangra_hds.limits.toml]
set top_layer ""
regexp {top_layer\s*=\s*"(\w+)"} [read $limits] -> top_layer
close $limits
set setup [open $project_dir/flow/setup.tcl]
set signal_range ""
regexp {set signal_layers\s+(\S+)} [read $setup] -> signal_range
close $setup
check layer_setting [expr {$top_layer ne "" && [lindex [split $signal_range -] end] eq $top_layer}] \
    "flow signal layers $signal_range, limits top layer $top_layer"

set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {[$shape isVia]} continue
        if {[[$shape getTechLayer] getRoutingLevel] > $top_level} { incr high_wires }
    }
}
check signal_layers [expr {$high_wires == 0}] "$high_wires signal wire shapes above $top_layer"

set grid_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} { lappend grid_layers [[$shape getTechLayer] getName] }
        }
    }
}
set grid_layers [lsort -unique $grid_layers]
check supply_layers [expr {"M8" in $grid_layers && "M9" in $grid_layers}] "grid on [join $grid_layers {, }]"

puts [expr {$failures ? "check_floorplan: $failures failed" : "check_floorplan: all passed"}]
exit [expr {$failures ? 1 : 0}]
