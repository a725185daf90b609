#!/usr/bin/env tclsh
# ============================================================================
# check_frozen.tcl : frozen macros, grid, outline and pins of a revision
# ============================================================================

if {[llength $argv] != 2} {
    puts stderr "usage: check_frozen.tcl BASE.def REVISED.def"
    exit 2
}
lassign $argv base_file revised_file
set failures 0

proc check {name ok detail} {
    puts [format "%-4s %-16s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
    if {!$ok} { incr ::failures }
}

# ----------------------------------------------------------------------------
# Layout views
# ----------------------------------------------------------------------------
# Only the sections up to the signal nets are read. A statement runs to its
# semicolon. Components whose master is no cell of the kit are the macros.
# A pin's net may change where a new flop ends a scan chain, so the net is
# left out of the pin's record.
proc read_layout {file_name} {
    set layout [dict create die "" rows {} vias {} macros {} pins {} special {}]
    set file [open $file_name]
    set section ""
    set statement ""
    set net ""
    set special {}
    while {[gets $file line] >= 0} {
        set line [string trim $line]
        if {[regexp {^NETS } $line]} break
        if {[regexp {^(VIAS|COMPONENTS|PINS|SPECIALNETS) } $line -> section]} continue
        if {[regexp {^END (VIAS|COMPONENTS|PINS|SPECIALNETS)$} $line]} {
            set section ""
            continue
        }
        switch $section {
            "" {
                if {[string match "DIEAREA *" $line]} { dict set layout die $line }
                if {[string match "ROW *" $line]} { dict lappend layout rows $line }
            }
            VIAS {
                dict lappend layout vias $line
            }
            COMPONENTS - PINS {
                append statement " " $line
                if {![string match {*;} $line]} continue
                if {$section eq "COMPONENTS"} {
                    if {[regexp {^\s*- (\S+) (\S+) \+ (\w+) \( (-?\d+) (-?\d+) \) (\w+)} $statement -> name master status x y orient]
                            && ![string match *_ASAP7_75t_* $master]} {
                        dict set layout macros $name [list $master $status $x $y $orient]
                    }
                } elseif {[regexp {^\s*- (\S+) (.*)$} $statement -> name rest]} {
                    regsub {\+ NET \S+ } $rest {} rest
                    dict set layout pins $name [regsub -all {\s+} $rest " "]
                }
                set statement ""
            }
            SPECIALNETS {
                if {[regexp {^- (\S+)} $line -> net]} {
                    dict set special $net {}
                } elseif {$net ne ""} {
                    dict lappend special $net $line
                }
            }
        }
    }
    close $file
    dict set layout special $special
    return $layout
}

foreach {role file_name} [list base $base_file revised $revised_file] {
    if {![file readable $file_name]} {
        check layout 0 "cannot read $file_name"
        exit 1
    }
    set layouts($role) [read_layout $file_name]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The core is the rows' extent, so equal rows keep the core.
proc row_extent {rows} {
    set xs {}
    set ys {}
    foreach row $rows {
        if {[regexp {^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)} $row -> x y count_x count_y step_x step_y]} {
            lappend xs $x [expr {$x + $count_x * $step_x}]
            lappend ys $y
        }
    }
    if {![llength $xs]} { return "no rows" }
    return "x [tcl::mathfunc::min {*}$xs] to [tcl::mathfunc::max {*}$xs], rows at y [tcl::mathfunc::min {*}$ys] to [tcl::mathfunc::max {*}$ys]"
}

set base_die [dict get $layouts(base) die]
set revised_die [dict get $layouts(revised) die]
check die [expr {$base_die ne "" && $base_die eq $revised_die}] \
    [expr {$base_die eq $revised_die ? $base_die : "base $base_die, revised $revised_die"}]

set base_rows [dict get $layouts(base) rows]
set revised_rows [dict get $layouts(revised) rows]
set same [expr {[llength $base_rows] && $base_rows eq $revised_rows}]
check core $same [expr {$same ? "[llength $base_rows] rows equal, [row_extent $base_rows]"
    : "base [llength $base_rows] rows, [row_extent $base_rows], revised [llength $revised_rows] rows, [row_extent $revised_rows]"}]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set base_macros [dict get $layouts(base) macros]
set revised_macros [dict get $layouts(revised) macros]
set differences {}
dict for {name place} $base_macros {
    if {![dict exists $revised_macros $name]} {
        lappend differences "$name missing"
    } elseif {[dict get $revised_macros $name] ne $place} {
        lappend differences "$name $place, now [dict get $revised_macros $name]"
    }
}
dict for {name place} $revised_macros {
    if {![dict exists $base_macros $name]} { lappend differences "$name added" }
}
check macros [expr {[dict size $base_macros] && ![llength $differences]}] \
    [expr {[llength $differences] ? "[llength $differences] differ: [join [lrange $differences 0 2] {; }]"
                                   : "[dict size $base_macros] macros with equal masters, places and orientations"}]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set base_pins [dict get $layouts(base) pins]
set revised_pins [dict get $layouts(revised) pins]
set differences {}
dict for {name record} $base_pins {
    if {![dict exists $revised_pins $name]} {
        lappend differences "$name missing"
    } elseif {[dict get $revised_pins $name] ne $record} {
        lappend differences "$name changed"
    }
}
dict for {name record} $revised_pins {
    if {![dict exists $base_pins $name]} { lappend differences "$name added" }
}
check pins [expr {[dict size $base_pins] && ![llength $differences]}] \
    [expr {[llength $differences] ? "[llength $differences] differ: [join [lrange $differences 0 2] {; }]"
                                   : "[dict size $base_pins] pins with equal shapes and places"}]

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# Straps and vias are compared shape by shape, by net and layer. The layer
# of a via is that of its lower metal.
proc shapes_by_layer {lines} {
    set counts {}
    foreach line $lines {
        if {[regexp {(?:ROUTED|NEW|FIXED|COVER) (\w+)} $line -> layer]} {
            dict incr counts "$layer $line"
        }
    }
    return $counts
}

set base_special [dict get $layouts(base) special]
set revised_special [dict get $layouts(revised) special]
check grid_nets [expr {[dict size $base_special] && [lsort [dict keys $base_special]] eq [lsort [dict keys $revised_special]]}] \
    "base [join [dict keys $base_special] {, }], revised [join [dict keys $revised_special] {, }]"
dict for {net lines} $base_special {
    set base_shapes [shapes_by_layer $lines]
    set revised_shapes [shapes_by_layer [expr {[dict exists $revised_special $net] ? [dict get $revised_special $net] : {}}]]
    set changed {}
    dict for {shape count} $base_shapes {
        set other [expr {[dict exists $revised_shapes $shape] ? [dict get $revised_shapes $shape] : 0}]
        if {$other != $count} { dict incr changed [lindex $shape 0] [expr {abs($other - $count)}] }
    }
    dict for {shape count} $revised_shapes {
        if {![dict exists $base_shapes $shape]} { dict incr changed [lindex $shape 0] $count }
    }
    set layers [lsort -unique [lmap shape [dict keys $base_shapes] { lindex $shape 0 }]]
    check "grid $net" [expr {[dict size $base_shapes] && ![dict size $changed]}] \
        [expr {[dict size $changed] ? "shapes that differ: [join [lmap {layer count} $changed { list $count on $layer }] {, }]"
                                    : "[llength $lines] wire statements equal on [join $layers {, }]"}]
}

set base_vias [dict get $layouts(base) vias]
check grid_vias [expr {[dict get $layouts(revised) vias] eq $base_vias}] \
    "[llength $base_vias] via definitions in the base, [llength [dict get $layouts(revised) vias]] in the revision"

puts [expr {$failures ? "check_frozen: $failures failed" : "check_frozen: all passed"}]
exit [expr {$failures ? 1 : 0}]
