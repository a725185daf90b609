#!/usr/bin/env tclsh
# ============================================================================
# check_vt_share.tcl : threshold flavors of the standard cells
# ============================================================================

set slvt_limit 25.0

if {[llength $argv] < 1} {
    puts stderr "usage: check_vt_share.tcl LAYOUT.def|NETLIST.v ..."
    exit 2
}

# Fill, decap and tap cells are left out, since they carry no logic and
# the outline sets their number. Macros have no flavor.
set physical {^(FILLER|FILLERxp5|DECAP|TAPCELL)}
set flavors {SL SLVT L LVT R RVT SRAM SRAM}

proc count_cells {file_name} {
    set counts [dict create SLVT 0 LVT 0 RVT 0 SRAM 0]
    set file [open $file_name]
    set in_components [expr {[file extension $file_name] ne ".def"}]
    while {[gets $file line] >= 0} {
        if {[file extension $file_name] eq ".def"} {
            if {[string match "COMPONENTS *" $line]} { set in_components 1 }
            if {[string match "END COMPONENTS*" $line]} break
            if {!$in_components || ![regexp {^\s*-\s+\S+\s+(\w+)} $line -> cell]} continue
        } elseif {![regexp {^\s+(\w+_ASAP7_75t_\w+)\s} $line -> cell]} {
            continue
        }
        if {![regexp {^(\w+)_ASAP7_75t_(\w+)$} $cell -> base suffix]} continue
        if {[regexp $::physical $base]} continue
        if {![dict exists $::flavors $suffix]} {
            dict incr counts $suffix
            continue
        }
        dict incr counts [dict get $::flavors $suffix]
    }
    close $file
    return $counts
}

set failures 0
set totals {}
foreach file_name $argv {
    if {![file readable $file_name]} {
        puts "FAIL vt share: cannot read $file_name"
        incr failures
        continue
    }
    set counts [count_cells $file_name]
    set total 0
    dict for {flavor count} $counts { incr total $count }
    lappend totals $total
    set share [expr {$total ? 100.0 * [dict get $counts SLVT] / $total : 0.0}]
    set ok [expr {$total > 0 && $share <= $slvt_limit}]
    if {!$ok} { incr failures }
    set detail [join [lmap {flavor count} $counts { format "%s %d" $flavor $count }] ", "]
    puts [format "%-4s %-24s %6d cells (%s), SLVT %.1f%%, at most %.0f%%" \
        [expr {$ok ? "ok" : "FAIL"}] [file tail $file_name] $total $detail $share $slvt_limit]
}

# The netlist and the layout must hold the same cells.
if {[llength [lsort -unique $totals]] > 1} {
    puts "FAIL vt share: the files hold different numbers of cells: [join $totals {, }]"
    incr failures
}

puts [expr {$failures ? "check_vt_share: $failures failed" : "check_vt_share: passed"}]
exit [expr {$failures ? 1 : 0}]
