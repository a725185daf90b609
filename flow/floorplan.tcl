# ============================================================================
# floorplan.tcl : L-shaped outline, macro rows, pins and taps
# ============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} { expr {$value / double($::dbu)} }

# Positions snap to 2.16 um, the common step of the rows (0.27 um) and the M4
# tracks (0.048 um), so that macro pins land on tracks and macro edges on rows.
set grid 2.16
proc snap_down {value} { expr {floor($value / $::grid + 1e-9) * $::grid} }
proc snap_up   {value} { expr {ceil($value / $::grid - 1e-9) * $::grid} }
proc snap_site {value} { expr {round($value / 0.054) * 0.054} }

# ----------------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ----------------------------------------------------------------------------
# The L is a 2:1 rectangle less a north-east notch of 0.35 W by 0.45 H. At
# RTL freeze synthesis gave 14,035 um2 of cells and the macros take
# 26,685 um2, and 62% of the L's own area gives W = 394.9 um. W snaps to the
# nearest 4.32 um and the notch's corner to the 2.16 um grid, down and to
# the west, so that the notch holds at least its share each way. The L is
# 393.12 x 196.56 um with the notch's corner at (254.88, 108.00), a notch of
# 138.24 x 88.56 um. The outline no longer follows the netlist, so a later
# netlist is judged against it.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set die_width    393.12
set die_height   196.56
set notch_x      254.88
set notch_y      108.00
set margin       $grid

set die_polygon [list \
    0 0  $die_width 0  $die_width $notch_y  $notch_x $notch_y  $notch_x $die_height  0 $die_height]
set core_left   $margin
set core_bottom $margin
set core_right  [expr {$die_width - $margin}]
set core_top    [expr {$die_height - $margin}]
set core_notch_x [expr {$notch_x - $margin}]
set core_notch_y [expr {$notch_y - $margin}]
set core_polygon [list \
    $core_left $core_bottom  $core_right $core_bottom  $core_right $core_notch_y \
    $core_notch_x $core_notch_y  $core_notch_x $core_top  $core_left $core_top]

initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Scan flops replace plain ones before the regions are sized and filled.
source $flow_dir/scan.tcl
scan_replace_flops

set die_area [expr {$die_width * $die_height - ($die_width - $notch_x) * ($die_height - $notch_y)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, L %.2f x %.2f um, notch at x %.2f y %.2f, area %.0f um2, utilization %.1f%%" \
    $cell_area $macro_area $die_width $die_height $notch_x $notch_y $die_area \
    [expr {100.0 * ($cell_area + $macro_area) / $die_area}]]

# ----------------------------------------------------------------------------
# Macros by query
# ----------------------------------------------------------------------------
# Returns the macros of a master under an instance prefix as pairs that face
# each other. Of the indexes in their names, one with two values picks the
# side and the others the place in the row, so that bank 0 of slice k faces
# bank 1 of slice k. Names with a single index pair up in sorted order.
proc facing_pairs {master prefix} {
    set entries {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] getName] eq $master && [string match $prefix* $name]} {
            lappend entries [list $name $inst [regexp -all -inline {\d+} $name]]
        }
    }
    set entries [lsort -dictionary -index 0 $entries]
    set index_count [llength [lindex $entries 0 2]]
    set side_index -1
    if {$index_count > 1} {
        for {set i 0} {$i < $index_count} {incr i} {
            if {[llength [lsort -unique [lmap entry $entries {lindex $entry 2 $i}]]] == 2} {
                set side_index $i
            }
        }
    }
    set pairs {}
    if {$side_index < 0} {
        foreach {first second} $entries {
            lappend pairs [list [lindex $first 1] [lindex $second 1]]
        }
        return $pairs
    }
    set places [dict create]
    foreach entry $entries {
        set indexes [lindex $entry 2]
        set place [join [lreplace $indexes $side_index $side_index] .]
        dict lappend places $place [list [lindex $indexes $side_index] [lindex $entry 1]]
    }
    foreach place [lsort -dictionary [dict keys $places]] {
        set members [lsort -integer -index 0 [dict get $places $place]]
        lappend pairs [list [lindex $members 0 1] [lindex $members 1 1]]
    }
    return $pairs
}

proc master_size {pairs} {
    set master [[lindex $pairs 0 0] getMaster]
    list [microns [$master getWidth]] [microns [$master getHeight]]
}

# ----------------------------------------------------------------------------
# Pin edges on the global router's gcells
# ----------------------------------------------------------------------------
# The global router counts a pin in the gcell that holds it. A macro pin in a
# gcell that the macro mostly covers is reached across the macro's edge, and
# each connection then takes a track of M6, the one horizontal layer over the
# macros, from the buses that cross the row there. Pin edges are therefore
# placed about 0.14 um inside a channel gcell, which the macro covers too
# little to cut its capacity. The gcell is 15 M2 tracks, 0.57 um with the
# platform's seven M2 tracks a row.
set gcell     0.57
set pin_inset 0.135

# West edge of a macro whose pins face west
proc east_macro_pin_edge {x} {
    set boundary [expr {round(($x + $::pin_inset) / $::gcell) * $::gcell}]
    snap_site [expr {$boundary - $::pin_inset}]
}

# East edge of a macro whose pins face east
proc west_macro_pin_edge {x} {
    set boundary [expr {round(($x - $::pin_inset) / $::gcell) * $::gcell}]
    snap_site [expr {$boundary + $::pin_inset}]
}

# Places a row of facing pairs from x_start eastwards at height y, with the
# backs of neighbouring pairs abutting. The first macro of a pair is mirrored
# so that both pin edges face the channel, and the channel takes up to half a
# gcell more or less, so that the second pin edge lies on the gcells too. A
# bay of at least bay_width can be left after the pair numbered bay_after;
# the bay's west and east edges are then in ::bay_edges.
proc place_facing_row {pairs x_start y channel {bay_after -1} {bay_width 0}} {
    lassign [master_size $pairs] macro_width macro_height
    set x $x_start
    set index 0
    foreach pair $pairs {
        lassign $pair west east
        place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY
        set east_x [east_macro_pin_edge [expr {$x + $macro_width + $channel}]]
        place_macro -macro_name [$east getName] -location [list $east_x $y] -orientation R0
        set x [expr {$east_x + $macro_width}]
        if {$index == $bay_after} {
            set bay_west $x
            set x [expr {[west_macro_pin_edge [expr {$x + $bay_width + $macro_width}]] - $macro_width}]
            set ::bay_edges [list $bay_west $x]
        }
        incr index
    }
    return $x
}

set staging_pairs [facing_pairs fakeram_256x128 u_staging]
set header_pairs  [facing_pairs fakeram_256x128 u_header_store]
set pool_pairs    [facing_pairs fakeram7_256x32 ""]
set map_pairs     [facing_pairs fakeram_256x64 ""]

# ----------------------------------------------------------------------------
# Unit groups
# ----------------------------------------------------------------------------
# Units follow the data flow: ingress and parser along the west edge,
# tracker and egress scheduler in a column between the macro field and the
# notch, and the write master's control, pools and host link below the
# notch, beside their pins. The egress output stage is fenced into a strip
# along the east edge, because its 650 ports leave little time for wire.
# The rotator and the write master's W data register are fenced into a bay
# in the middle of the south row (see below). The others find their place
# under the density limits.
set unit_groups [dict create \
    west          {u_ingress u_parser} \
    drain         {u_rotator u_axi_writer.axi_wdata u_axi_writer.axi_wstrb u_axi_writer.axi_wlast
                   u_axi_writer.axi_wvalid u_axi_writer.w_skid} \
    egress_output {u_egress.u_output}]
set cone_members [dict create]
proc group_of {name} {
    if {[dict exists $::cone_members $name]} { return [dict get $::cone_members $name] }
    dict for {group prefixes} $::unit_groups {
        foreach prefix $prefixes {
            if {[string match $prefix* $name]} { return $group }
        }
    }
    return ""
}

# The W register's data and strobe multiplexers and its output inverters
# carry no register's name. Logic of the write master whose every load is in
# the drain group or a W channel pin joins it, so that the fence does not
# shut it out.
proc load_groups {inst} {
    set groups {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach load [$net getITerms] {
            if {[$load getIoType] eq "OUTPUT"} continue
            lappend groups [group_of [[$load getInst] getName]]
        }
        foreach bterm [$net getBTerms] {
            lappend groups [expr {[string match axi_w* [$bterm getName]] ? "drain" : "port"}]
        }
    }
    lsort -unique $groups
}
set changed 1
while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match u_axi_writer.* $name] || [group_of $name] ne ""} continue
        if {[load_groups $inst] eq "drain"} {
            dict set cone_members $name drain
            set changed 1
        }
    }
}
puts "floorplan: [dict size $cone_members] cells of the write master's W path join the drain group"
set group_area [dict create west 0.0 drain 0.0 egress_output 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set group [group_of [$inst getName]]
    if {$group eq ""} continue
    dict set group_area $group [expr {[dict get $group_area $group] + \
        [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Regions are held to 60% density. A fenced group's region is sized so that
# the group, with the tenth that repair adds, fills it to that limit, since
# no other cell may enter it, and a halo's width of rows is lost beside the
# macros. Every row that a fence does not need is left to the open regions,
# which were near the limit.
set macro_halo     1.08
set region_density 0.60
set repair_growth  1.10
proc region_width {group height} {
    expr {[dict get $::group_area $group] * $::repair_growth / $::region_density / $height + $::macro_halo}
}

# ----------------------------------------------------------------------------
# Large macro rows, west of the notch
# ----------------------------------------------------------------------------
# The west strip is as wide as the ingress and parser need, and the north
# row's pin channels are 12 um.
set west_strip   [expr {max(10.0, [region_width west [expr {$core_top - $core_bottom}]])}]
set pin_channel  12.0
lassign [master_size $staging_pairs] large_width large_height
set field_left   [expr {[west_macro_pin_edge [expr {$core_left + $west_strip + $large_width}]] - $large_width}]

# A strip under the south row is kept free of cells for the wires that turn
# into the pin channels' mouths. It was 10.8 um while all 512 bits of
# staging read data crossed the row to the east. With the drain bay in the
# middle of the row, at most 256 bits cross any cut, which M6 over the
# macros carries, so the strip is 4.32 um and the channel between the rows
# takes the rest.
set bottom_strip 4.32
set south_row_y  [expr {$core_bottom + $bottom_strip}]
set north_row_y  [snap_down [expr {$core_top - $large_height}]]

# The drain bay stands between the second and third staging pairs, where
# the read data of the row's two halves meet, so that no cut of the row
# carries more than two slices (256 bits). It holds the rotator and the W
# data register at the region density, over the row and its strip. Its
# width comes from the south pin channels, 9 um instead of 12 um (about 560
# vertical tracks for about 400 nets), and the rest from the column.
set bay_height         [expr {$south_row_y + $large_height - $core_bottom}]
set south_pin_channel  9.0
set bay_after          [expr {[llength $staging_pairs] / 2 - 1}]
set bay_width          [expr {[region_width drain $bay_height] + $macro_halo}]
set south_right  [place_facing_row $staging_pairs $field_left $south_row_y $south_pin_channel $bay_after $bay_width]
lassign $bay_edges bay_left bay_right
set field_right  [place_facing_row $header_pairs $field_left $north_row_y $pin_channel]
set column_width [expr {$core_notch_x - $field_right}]
set column_foot  [expr {$core_notch_x - $south_right}]
set row_channel  [expr {$north_row_y - $south_row_y - $large_height}]
puts [format "floorplan: west strip %.2f um, north row x %.2f to %.2f, south row x %.2f to %.2f, channel between rows %.2f um" \
    [expr {$field_left - $core_left}] $field_left $field_right $field_left $south_right $row_channel]
puts [format "floorplan: drain bay x %.2f to %.2f (%.2f um), column %.2f um wide, %.2f um beside the south row" \
    $bay_left $bay_right [expr {$bay_right - $bay_left}] $column_width $column_foot]

# ----------------------------------------------------------------------------
# Small macros along the notch's south side
# ----------------------------------------------------------------------------
# Fragment maps come first, next to the tracker column, then the pools. The
# pairs end at the east edge, and the channels share the length left over,
# less a gcell each for the pin edges to move by.
set small_pairs [concat $map_pairs $pool_pairs]
set small_width 0.0
foreach pair $small_pairs {
    foreach inst $pair {
        set small_width [expr {$small_width + [microns [[$inst getMaster] getWidth]]}]
    }
}
set small_top     [snap_down $core_notch_y]
set small_channel [expr {floor(($core_right - $notch_x - $small_width) / [llength $small_pairs] / 0.054) * 0.054 - $gcell}]
set x $notch_x
foreach pair $small_pairs {
    lassign [master_size [list $pair]] small_macro_width small_macro_height
    set y [snap_down [expr {$small_top - $small_macro_height}]]
    set x [place_facing_row [list $pair] $x $y $small_channel]
}
set small_bottom [snap_down [expr {$small_top - $small_macro_height}]]
if {$x > $core_right} { error "floorplan: the small macros end at x $x, past the core" }
puts [format "floorplan: small macros x %.2f to %.2f, y %.2f to %.2f, channels %.2f um" \
    $notch_x $x $small_bottom $small_top $small_channel]

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![$inst isPlaced]} { error "floorplan: macro [$inst getName] has no place in the plan" }
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Rows, taps and keep-outs
# ----------------------------------------------------------------------------
# The rows under the south row are cut back to the bay and the parts
# outside the row.
proc on_site {x x0 site_width direction} {
    set sites [expr {($x - $x0) / double($site_width)}]
    expr {$x0 + round($direction eq "down" ? floor($sites) : ceil($sites)) * $site_width}
}
set strip_cuts [list [list $field_left $bay_left] [list $bay_right $south_right]]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= round($south_row_y * $dbu)} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set x0 [$box xMin]
    set start $x0
    set pieces {}
    foreach cut $strip_cuts {
        lassign $cut cut_left cut_right
        lappend pieces [list $start [on_site [expr {round($cut_left * $dbu)}] $x0 $site_width down]]
        set start [on_site [expr {round($cut_right * $dbu)}] $x0 $site_width up]
    }
    lappend pieces [list $start [$box xMax]]
    odb::dbRow_destroy $row
    set piece_index 0
    foreach piece $pieces {
        lassign $piece x0 x1
        set sites [expr {($x1 - $x0) / $site_width}]
        if {$sites < 1} continue
        odb::dbRow_create $block ${name}_$piece_index $site $x0 [$box yMin] $orient HORIZONTAL $sites $site_width
        incr piece_index
    }
}

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Soft blockages keep logic out of the mouths where the pin channels open
# into rows, between the macro rows, under the south row and below the
# notch, so that the buses can turn there.
proc pair_channel {pair} {
    lassign $pair west east
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    list [microns [$west_box xMax]] [microns [$west_box yMin]] [microns [$east_box xMin]] [microns [$west_box yMax]]
}
set mouth_depth 6.0
foreach pair [concat $staging_pairs $header_pairs $small_pairs] {
    lassign [pair_channel $pair] x0 y0 x1 y1
    if {$y0 > $core_bottom + 1.0} {
        create_blockage -soft -region [list $x0 [expr {max($core_bottom, $y0 - $mouth_depth)}] $x1 [expr {$y0 + $mouth_depth}]]
    }
    if {$y1 < $north_row_y - 1.0 && $y1 < $small_bottom - 1.0} {
        create_blockage -soft -region [list $x0 [expr {$y1 - $mouth_depth}] $x1 [expr {$y1 + $mouth_depth}]]
    }
}

# The tracker and egress need more room than the column gives at the density
# limit, so their region takes in the channel between the rows as well. The
# column's foot, beside the south row, is narrower by the bay's share.
set below_top   [expr {$small_bottom - $macro_halo}]
set output_left [snap_site [expr {$core_right - [region_width egress_output [expr {$below_top - $core_bottom}]]}]]

# The egress output fence stands under the last pair of pools. Reaching up
# to their halo, it left pool 7's logic no rows below its macro, and the
# fifth small pin channel was placed at 67.5%. Its top is a grid step lower.
set output_top  [expr {$below_top - $grid}]
set rows_top    [expr {$south_row_y + $large_height + $macro_halo}]
set regions [dict create \
    west          [list [list $core_left $core_bottom [expr {$field_left - $macro_halo}] $core_top]] \
    column        [list [list [expr {$south_right + $macro_halo}] $core_bottom $core_notch_x $rows_top] \
                        [list [expr {$field_right + $macro_halo}] $rows_top $core_notch_x $core_top]] \
    between       [list [list $field_left $rows_top $field_right [expr {$north_row_y - $macro_halo}]]] \
    below_notch   [list [list $core_notch_x $core_bottom $output_left $below_top]] \
    egress_output [list [list $output_left $core_bottom $core_right $output_top]] \
    drain         [list [list [expr {$bay_left + $macro_halo}] $core_bottom \
                              [expr {$bay_right - $macro_halo}] [expr {$south_row_y + $large_height}]]]]

proc fence_group {group} {
    set box [lindex [dict get $::regions $group] 0]
    set region [odb::dbRegion_create $::block $group]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $::dbu)} }]
    set members [odb::dbGroup_create $region $group]
    set count 0
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock] && [group_of [$inst getName]] eq $group} {
            $members addInst $inst
            incr count
        }
    }
    lassign $box x0 y0 x1 y1
    puts [format "floorplan: %s fenced in x %.2f to %.2f, y %.2f to %.2f, %d cells of %.0f um2" \
        $group $x0 $x1 $y0 $y1 $count [dict get $::group_area $group]]
}
fence_group egress_output

# The ingress and parser are fenced into the west strip. Left open, the
# strip drew 800 um2 of the staging buffer's frame tables, which the ingress
# writes, and the ingress spilled into the north pin channels, whose east
# edges then overflowed with its wires.
fence_group west
fence_group drain

# The macros' read data pins all lie in the lowest 37 um of their west or
# east edge. With the read registers beside them, all 512 bits of staging
# read data crossed the row to the east in that band, where M6 holds about
# 460 tracks, and the channels' east edges overflowed. Each slice's read
# register is therefore spread up its pin channel in stripes, bit by bit, so
# that the data leaves the channel over the full height of the row. The
# router's placer closes a region to all other cells, so each stripe is a
# box of 4.32 um in the channel's middle, between the mouths, which 16 scan
# flops fill to a sixth.
set read_stripes 8
set stripe_width 4.32
set read_registers [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^u_staging\.slice_memory\\?\[(\d+)\\?\]\.line_word\\?\[(\d+)\\?\]} [$inst getName] -> slice bit]} {
        dict lappend read_registers $slice [list $bit $inst]
    }
}
foreach pair $staging_pairs {
    lassign [pair_channel $pair] x0 y0 x1 y1
    set y0 [expr {$y0 + $mouth_depth}]
    set y1 [expr {$y1 - $mouth_depth}]
    set slice [lindex [regexp -all -inline {\d+} [[lindex $pair 0] getName]] 0]
    set bits [llength [dict get $read_registers $slice]]
    set stripe_height [expr {($y1 - $y0) / $read_stripes}]
    set middle [snap_site [expr {($x0 + $x1) / 2}]]
    set stripes {}
    for {set stripe 0} {$stripe < $read_stripes} {incr stripe} {
        set name read_slice${slice}_$stripe
        set region [odb::dbRegion_create $block $name]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region \
            [expr {round(($middle - $stripe_width / 2) * $dbu)}] [expr {round(($y0 + $stripe * $stripe_height) * $dbu)}] \
            [expr {round(($middle + $stripe_width / 2) * $dbu)}] [expr {round(($y0 + ($stripe + 1) * $stripe_height) * $dbu)}]
        lappend stripes [odb::dbGroup_create $region $name]
    }
    foreach register [dict get $read_registers $slice] {
        lassign $register bit inst
        [lindex $stripes [expr {$bit * $read_stripes / $bits}]] addInst $inst
    }
}
puts [format "floorplan: staging read registers spread over %d stripes of %.2f um in each of %d channels" \
    $read_stripes $stripe_height [llength $staging_pairs]]

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Clusters stand in the open and fenced regions, clear of the macro
# channels, their mouths and the small pin channels, before any cell is
# placed, so that the placer fills around them.
source $flow_dir/spares.tcl
set spare_regions {}
foreach name {west column drain below_notch egress_output} {
    set index 0
    foreach box [dict get $regions $name] {
        lappend spare_regions ${name}_$index $box
        incr index
    }
}
set spare_keepouts [dict get $regions between]
foreach pair [concat $staging_pairs $header_pairs $small_pairs] {
    lassign [pair_channel $pair] x0 y0 x1 y1
    lappend spare_keepouts [list $x0 [expr {$y0 - $mouth_depth}] $x1 [expr {$y1 + $mouth_depth}]]
}
place_spare_clusters $spare_regions $spare_keepouts

# Every region and every pin channel is held to the density limit, so that
# no part of the die piles up far above the mean. The south row's pin
# channels are held lower. At 60% the tracker spilled from the column into
# the easternmost one, and its wires back to the column took the M6 tracks
# over the last macro that the staging read data needs. The north row's
# channels keep 60%, since the die has no room for both at 30%.
set limited [concat {*}[dict values $regions]]
foreach pair [concat $header_pairs $small_pairs] {
    lassign [pair_channel $pair] x0 y0 x1 y1
    lappend limited [list [expr {$x0 + $macro_halo}] $y0 [expr {$x1 - $macro_halo}] $y1]
}
foreach box $limited {
    create_blockage -region $box -max_density [expr {round(100 * $region_density)}]
}

# The north row's macros have their address and control pins in the top
# 6 um of the channel, beside the upper write data pins, where the global
# router's gcells on the pin edges keep half their tracks. The top 14 um of
# each north pin channel is held lower so that those pins are reached
# without overflow.
set pin_end_depth   14.0
set pin_end_density 0.30
foreach pair $header_pairs {
    lassign [pair_channel $pair] x0 y0 x1 y1
    create_blockage -region [list [expr {$x0 + $macro_halo}] [expr {$y1 - $pin_end_depth}] [expr {$x1 - $macro_halo}] $y1] \
        -max_density [expr {round(100 * $pin_end_density)}]
}

# The first north pin channel borders the west strip and the channel between
# the rows, and the staging frame table's logic spills into it from there.
# Its wires down to the south row overflowed the channel's middle, so the
# rest of it is held lower too.
set first_north_density 0.50
lassign [pair_channel [lindex $header_pairs 0]] x0 y0 x1 y1
create_blockage -region [list [expr {$x0 + $macro_halo}] $y0 [expr {$x1 - $macro_halo}] [expr {$y1 - $pin_end_depth}]] \
    -max_density [expr {round(100 * $first_north_density)}]

# The channel between the rows carries the ingress beat to the pin channels
# of both rows. Filled to the limit by the egress queue and the staging
# frame tables, its east part overflowed where the beat turns into the
# third south pin channel, so it is held lower.
set between_density 0.45
foreach box [dict get $regions between] {
    create_blockage -region $box -max_density [expr {round(100 * $between_density)}]
}
set staging_channel_density 0.30
foreach pair $staging_pairs {
    lassign [pair_channel $pair] x0 y0 x1 y1
    create_blockage -region [list [expr {$x0 + $macro_halo}] $y0 [expr {$x1 - $macro_halo}] $y1] \
        -max_density [expr {round(100 * $staging_channel_density)}]
}

# The drain bay's top corners and the tracker's search block overflowed
# the global route by a track or two in every base from route_8 on, where
# the bay's wires turn north past the staging macros' corners and where the
# search's group terms cross. Both are held lower.
set corner_density 0.45
set bay_top [expr {$south_row_y + $large_height}]
foreach box [list \
        [list $bay_left [expr {$bay_top - 14.0}] [expr {$bay_left + $macro_halo + 8.0}] $bay_top] \
        [list [expr {$bay_right - $macro_halo - 8.0}] [expr {$bay_top - 14.0}] $bay_right $bay_top] \
        {266.0 38.0 281.0 53.0}] {
    create_blockage -region $box -max_density [expr {round(100 * $corner_density)}]
}

# Regions and pin channels by name, for the density table of placement
set region_list [open $::env(FLOW_REPORTS)/regions.txt w]
dict for {name boxes} $regions {
    foreach box $boxes { puts $region_list "$name $box" }
}
foreach {row pairs} [list south $staging_pairs north $header_pairs small $small_pairs] {
    set index 0
    foreach pair $pairs {
        lassign [pair_channel $pair] x0 y0 x1 y1
        puts $region_list "${row}_channel_$index [expr {$x0 + $macro_halo}] $y0 [expr {$x1 - $macro_halo}] $y1"
        incr index
    }
}
close $region_list

# ----------------------------------------------------------------------------
# Pins by edge
# ----------------------------------------------------------------------------
proc ports {pattern} {
    lmap bterm [$::block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        $bterm getName
    }
}
set pin_clearance 4.32
set east_top [expr {$small_bottom - $pin_clearance}]
set_io_pin_constraint -pin_names [ports mac_rx_*] -region left:*
# The W channel's pins stand under the bay and beside it, about eight pins a
# micron as the pin placer packs them on M5 and M7. The AW and B pins stay
# below the notch, beside the write master's control.
set w_pins      [concat [ports axi_w*]]
set w_pin_span  [expr {max($bay_right - $bay_left, [llength $w_pins] / 8.0)}]
set bay_middle  [expr {($bay_left + $bay_right) / 2}]
set_io_pin_constraint -pin_names $w_pins \
    -region bottom:[expr {$bay_middle - $w_pin_span / 2}]-[expr {$bay_middle + $w_pin_span / 2}]
set_io_pin_constraint -pin_names [concat [ports axi_aw*] [ports axi_b*]] \
    -region bottom:[expr {$notch_x + $pin_clearance}]-[expr {$die_width - $pin_clearance}]
set_io_pin_constraint -pin_names [concat [ports ntf_*] [ports hlink_*] host_clk host_rst_n] \
    -region right:$pin_clearance-$east_top
set_io_pin_constraint -pin_names [concat [ports scan_*] test_mode core_clk core_rst_n] \
    -region top:$field_left-[expr {$notch_x - $pin_clearance}]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
source $flow_dir/pdn.tcl

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
write_db $::env(FLOW_OUTPUT)
