# ============================================================================
# spares.tcl : spare-cell clusters on a regular grid
# ============================================================================

# Cluster mix, in two rows of at most 4.32 um
set spare_rows {
    {flop SDFHx1 2} {and4 AND4x1 2} {or4 OR4x1 2}
    {aoi22 AOI22x1 1} {oai22 OAI22x1 1} {xor2 XOR2x2 1} {nand2 NAND2x1 2} {nor2 NOR2x1 2}
    {inv INVx1 2} {buf BUFx4f 1} {tielo TIELOx1 1} {tiehi TIEHIx1 1}
}
set spare_row_split 3
set spare_suffix    _ASAP7_75t_L

# Each region box is cut into equal grid cells of at most this pitch, with
# a cluster at the middle of each, so that no logic cell is more than about
# 15 um across and 15 um along from a cluster.
set spare_pitch     19.44
set spare_clearance 0.54

# The host link's region holds the crossing FIFO on host_clk and the post
# register on core_clk side by side, so its clusters carry one flop of each.
set host_link_box {330.48 2.16 367.254 30.24}

# ----------------------------------------------------------------------------
# Obstacles by bin
# ----------------------------------------------------------------------------
proc spare_bin_keys {x0 y0 x1 y1} {
    set keys {}
    for {set i [expr {int(floor($x0 / 5.0))}]} {$i <= int(floor($x1 / 5.0))} {incr i} {
        for {set j [expr {int(floor($y0 / 5.0))}]} {$j <= int(floor($y1 / 5.0))} {incr j} {
            lappend keys $i,$j
        }
    }
    return $keys
}

proc spare_add_obstacle {box} {
    foreach key [spare_bin_keys {*}$box] { dict lappend ::spare_obstacles $key $box }
}

proc spare_box_free {box} {
    lassign $box x0 y0 x1 y1
    foreach key [spare_bin_keys {*}$box] {
        if {![dict exists $::spare_obstacles $key]} continue
        foreach other [dict get $::spare_obstacles $key] {
            lassign $other ox0 oy0 ox1 oy1
            if {$x0 < $ox1 - 1e-6 && $ox0 < $x1 - 1e-6 && $y0 < $oy1 - 1e-6 && $oy0 < $y1 - 1e-6} { return 0 }
        }
    }
    return 1
}

# Row of the block whose bottom edge is at y, and that spans x0 to x1
proc spare_row_at {y x0 x1} {
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {abs([$box yMin] - round($y * $::dbu)) > 1} continue
        if {[$box xMin] <= round($x0 * $::dbu) && [$box xMax] >= round($x1 * $::dbu)} { return $row }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Cluster placement
# ----------------------------------------------------------------------------
proc place_spare_clusters {region_boxes keepouts} {
    set db [ord::get_db]
    set ::spare_obstacles [dict create]
    foreach inst [$::block getInsts] {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        set halo [expr {[[$inst getMaster] isBlock] ? $::macro_halo : 0.0}]
        spare_add_obstacle [list [expr {[microns [$box xMin]] - $halo}] [expr {[microns [$box yMin]] - $halo}] \
                                 [expr {[microns [$box xMax]] + $halo}] [expr {[microns [$box yMax]] + $halo}]]
    }
    foreach box $keepouts { spare_add_obstacle $box }

    # Rows of the cluster, each a list of name and master
    set rows {{} {}}
    set widths {0.0 0.0}
    set index 0
    foreach entry $::spare_rows {
        lassign $entry kind cell count
        set master [$db findMaster $cell$::spare_suffix]
        set row [expr {$index < $::spare_row_split ? 0 : 1}]
        for {set k 0} {$k < $count} {incr k} {
            lset rows $row [concat [lindex $rows $row] [list [list ${kind}_$k $master]]]
            lset widths $row [expr {[lindex $widths $row] + [microns [$master getWidth]]}]
        }
        incr index
    }
    set width [snap_site [expr {max([lindex $widths 0], [lindex $widths 1]) + 0.027}]]
    set height 0.54

    set report [open $::env(FLOW_REPORTS)/spares.txt w]
    puts $report "# cluster instance master x_um y_um orient clock"
    set enable_net [[$::block findBTerm scan_en] getNet]
    set cluster 0
    set area 0.0
    foreach {name box} $region_boxes {
        lassign $box rx0 ry0 rx1 ry1
        set columns [expr {int(ceil(($rx1 - $rx0) / $::spare_pitch - 1e-6))}]
        set lines   [expr {int(ceil(($ry1 - $ry0) / $::spare_pitch - 1e-6))}]
        set step_x  [expr {($rx1 - $rx0) / $columns}]
        set step_y  [expr {($ry1 - $ry0) / $lines}]
        for {set j 0} {$j < $lines} {incr j} {
            for {set i 0} {$i < $columns} {incr i} {
                set cx [expr {$rx0 + ($i + 0.5) * $step_x}]
                set cy [expr {$ry0 + ($j + 0.5) * $step_y}]

                # Nearest free place within the grid cell
                set candidates {}
                for {set dx -16} {$dx <= 16} {incr dx} {
                    for {set dy -30} {$dy <= 30} {incr dy} {
                        set x [snap_site [expr {$cx - $width / 2 + $dx * 0.54}]]
                        set y [expr {2.16 + round(($cy - $height / 2 - 2.16) / 0.27 + $dy) * 0.27}]
                        lappend candidates [list [expr {hypot($x + $width / 2 - $cx, $y + $height / 2 - $cy)}] $x $y]
                    }
                }
                set found ""
                foreach candidate [lsort -real -index 0 $candidates] {
                    lassign $candidate distance x y
                    if {abs($x + $width / 2 - $cx) > $step_x / 2 || abs($y + $height / 2 - $cy) > $step_y / 2} continue
                    if {$x < $rx0 + $::spare_clearance || $x + $width > $rx1 - $::spare_clearance} continue
                    if {$y < $ry0 + $::spare_clearance || $y + $height > $ry1 - $::spare_clearance} continue
                    set clear [list [expr {$x - $::spare_clearance}] [expr {$y - $::spare_clearance}] \
                                    [expr {$x + $width + $::spare_clearance}] [expr {$y + $height + $::spare_clearance}]]
                    if {![spare_box_free $clear]} continue
                    set row_lo [spare_row_at $y $x [expr {$x + $width}]]
                    set row_hi [spare_row_at [expr {$y + 0.27}] $x [expr {$x + $width}]]
                    if {$row_lo eq "" || $row_hi eq ""} continue
                    set found [list $x $y $row_lo $row_hi]
                    break
                }
                if {$found eq ""} {
                    error [format "spares: no room for a cluster in %s near x %.2f y %.2f" $name $cx $cy]
                }
                lassign $found x y row_lo row_hi
                spare_add_obstacle [list $x $y [expr {$x + $width}] [expr {$y + $height}]]

                set tag [format %02d $cluster]
                lassign $::host_link_box hx0 hy0 hx1 hy1
                set in_host_link [expr {$cx >= $hx0 && $cx <= $hx1 && $cy >= $hy0 && $cy <= $hy1}]
                set tie_net [odb::dbNet_create $::block spare_${tag}_tie_low]
                set placed {}
                foreach row_cells $rows row [list $row_lo $row_hi] level {0 1} {
                    set cell_x $x
                    foreach cell $row_cells {
                        lassign $cell kind master
                        set inst [odb::dbInst_create $::block $master spare_${tag}_$kind]
                        $inst setOrient [$row getOrient]
                        $inst setLocation [expr {round($cell_x * $::dbu)}] [expr {round(($y + 0.27 * $level) * $::dbu)}]
                        $inst setPlacementStatus FIRM
                        set cell_x [expr {$cell_x + [microns [$master getWidth]]}]
                        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
                        lappend placed $inst
                    }
                }
                set flop_index 0
                foreach inst $placed {
                    set cell [[$inst getMaster] getName]
                    set clock -
                    if {[string match TIELO* $cell]} {
                        [$inst findITerm L] connect $tie_net
                    } elseif {[string match SDFH* $cell]} {
                        set clock [expr {$in_host_link && $flop_index == 0 ? "host_clk" : "core_clk"}]
                        [$inst findITerm CLK] connect [[$::block findBTerm $clock] getNet]
                        [$inst findITerm D] connect $tie_net
                        [$inst findITerm SE] connect $enable_net
                        incr flop_index
                    } elseif {![string match TIEHI* $cell]} {
                        foreach iterm [$inst getITerms] {
                            if {[$iterm getSigType] ne "SIGNAL" || [$iterm isOutputSignal]} continue
                            $iterm connect $tie_net
                        }
                    }

                    # Flops stay free of the bar on changes, which the tree builder refuses.
                    if {![string match SDFH* $cell]} { $inst setDoNotTouch 1 }
                    lassign [$inst getLocation] lx ly
                    set orient [dict get {R0 N MX FS MY FN R180 S} [$inst getOrient]]
                    puts $report [format "%s %s %s %.3f %.3f %s %s" $cluster [$inst getName] $cell \
                        [microns $lx] [microns $ly] $orient $clock]
                }
                $tie_net setDoNotTouch 1
                incr cluster
            }
        }
    }
    close $report
    puts [format "spares: %d clusters of %d cells, %.1f um2" $cluster [llength [concat {*}$rows]] $area]
}
