# ============================================================================
# place.tcl : scan stitching, timing-driven placement and repair
# ============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
set placement_stage 1
source $flow_dir/change_margin.tcl

set reports $::env(FLOW_REPORTS)
set density 0.55

# ----------------------------------------------------------------------------
# First placement and scan chains
# ----------------------------------------------------------------------------
# Chains are stitched by location, so a placement without timing comes
# first and the timed one starts from it.
global_placement -density $density
source $flow_dir/scan.tcl
scan_stitch_chains $reports/scan_chains.txt

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------
buffer_ports

# A fence admits only its own group's cells, so a port buffer joins the
# group of the cells on its inner net. Otherwise the W data pins' buffers
# would be pushed out of the drain bay above them.
set joined 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        set buffer [$iterm getInst]
        if {[$buffer getGroup] ne "NULL" || ![string match {BUF*} [[$buffer getMaster] getName]]} continue
        foreach other [$buffer getITerms] {
            set inner [$other getNet]
            if {$inner eq "NULL" || $inner eq $net || [$inner getSigType] ne "SIGNAL"} continue
            foreach member [$inner getITerms] {
                set group [[$member getInst] getGroup]
                if {$group ne "NULL" && [$group getRegion] ne "NULL"} {
                    $group addInst $buffer
                    incr joined
                    break
                }
            }
        }
    }
}
puts "place: $joined port buffers joined the fenced group of their cells"
global_placement -timing_driven -skip_initial_place -density $density

# Each SRAM clock gate stands beside its macro's clock pin.
source $flow_dir/macro_gates.tcl
macro_gates_place

# ----------------------------------------------------------------------------
# Electrical repair and legal placement
# ----------------------------------------------------------------------------
# The region density limits serve global placement only. The legalizer takes
# every blockage for a full one, so they are removed ahead of it.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}

estimate_parasitics -placement
repair_design_with_scan
release_far_drivers place
detailed_placement
improve_placement

# ----------------------------------------------------------------------------
# Setup repair on placed wires, ideal clocks
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Reports, slow corner, functional mode
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_design_area
report_wns
report_tns
report_checks -path_delay max -group_path_count 20 -format end > $reports/place_endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

# Failing endpoints by unit, for the RTL owners
with_output_to_variable endpoints {
    report_checks -path_delay max -group_path_count 1000000 -slack_max 0 -format end
}
set worst [dict create]
set count [dict create]
set total [dict create]
foreach line [split $endpoints \n] {
    if {![string match *VIOLATED* $line]} continue
    set endpoint [lindex $line 0]
    set slack [lindex $line end-1]
    set parts [split $endpoint "./"]
    set unit [expr {[llength $parts] > 1 ? [lindex $parts 0] : "port [regsub {_.*} $endpoint {}]"}]
    regsub {\\?\[.*} $unit {} unit
    dict incr count $unit
    dict set total $unit [expr {([dict exists $total $unit] ? [dict get $total $unit] : 0) + $slack}]
    if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} { dict set worst $unit $slack }
}
set summary [open $reports/place_units.txt w]
puts $summary [format "%-16s %9s %10s %12s" unit endpoints worst_ps total_ps]
foreach unit [lsort [dict keys $count]] {
    puts $summary [format "%-16s %9d %10.1f %12.1f" $unit [dict get $count $unit] \
        [dict get $worst $unit] [dict get $total $unit]]
}
close $summary

# Density map: cell area over row area in 16 um bins, in tenths
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin [expr {16 * $dbu}]
set rows_in [dict create]
set cells_in [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    set height [expr {[$box yMax] - [$box yMin]}]
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $bin} {
        set key [list [expr {$x / $bin}] [expr {[$box yMin] / $bin}]]
        set width [expr {min($bin, [$box xMax] - $x)}]
        dict set rows_in $key [expr {([dict exists $rows_in $key] ? [dict get $rows_in $key] : 0) + double($width) * $height}]
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    set box [$inst getBBox]
    set key [list [expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    dict set cells_in $key [expr {([dict exists $cells_in $key] ? [dict get $cells_in $key] : 0) + $area}]
}
# Density of each region and pin channel that the floorplan drew: cell
# area over its row area, the taps included
set density_table [open $reports/place_regions.txt w]
puts $density_table [format "%-18s %9s %9s %8s" region row_um2 cell_um2 density]
set region_file [open $reports/regions.txt]
set region_boxes [dict create]
foreach line [split [string trim [read $region_file]] \n] {
    dict lappend region_boxes [lindex $line 0] [lmap value [lrange $line 1 4] { expr {round($value * $dbu)} }]
}
close $region_file
proc overlap_area {box x0 y0 x1 y1} {
    lassign $box bx0 by0 bx1 by1
    set width  [expr {min($bx1, $x1) - max($bx0, $x0)}]
    set height [expr {min($by1, $y1) - max($by0, $y0)}]
    expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}
}
dict for {name boxes} $region_boxes {
    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        foreach region_box $boxes {
            set row_area [expr {$row_area + [overlap_area $region_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]]}]
        }
    }
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set box [$inst getBBox]
        foreach region_box $boxes {
            set cell_area [expr {$cell_area + [overlap_area $region_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]]}]
        }
    }
    if {$row_area <= 0} continue
    puts $density_table [format "%-18s %9.0f %9.0f %7.1f%%" $name [expr {$row_area / $dbu / $dbu}] \
        [expr {$cell_area / $dbu / $dbu}] [expr {100.0 * $cell_area / $row_area}]]
}
close $density_table

set die [$block getDieArea]
set map [open $reports/place_density.txt w]
puts $map "cell area over row area in 16 um bins, in tenths; x marks a bin without rows"
for {set j [expr {[$die yMax] / $bin}]} {$j >= 0} {incr j -1} {
    set line [format "%5d " [expr {$j * 16}]]
    for {set i 0} {$i <= [$die xMax] / $bin} {incr i} {
        set key [list $i $j]
        if {![dict exists $rows_in $key] || [dict get $rows_in $key] < 0.1 * $bin * $bin} {
            append line " x"
            continue
        }
        set cells [expr {[dict exists $cells_in $key] ? [dict get $cells_in $key] : 0}]
        append line [format " %d" [expr {min(9, int(10 * $cells / [dict get $rows_in $key]))}]]
    }
    puts $map $line
}
close $map

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
write_db $::env(FLOW_OUTPUT)
write_def [file rootname $::env(FLOW_OUTPUT)].def
