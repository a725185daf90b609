# ============================================================================
# revision.tcl : late change on the routed base database
# ============================================================================

set flow_dir [file dirname [info script]]
set flow_corners {slow fast}
set ::clock_tree_built 1
source $flow_dir/setup.tcl

set reports $::env(FLOW_REPORTS)
set stage [file rootname $::env(FLOW_OUTPUT)]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
file mkdir $reports

# Hold repair may use the delay cells, as in the routing stage.
unset_dont_use {HB*xp67_ASAP7_75t_*}

set added_limit   300
set moved_limit   800
# Hold keeps the margin of the base's routed ECO, read on the same
# extraction as sign-off. In release 1.2 a changed input path (ntf_credit[3]
# into refund_pending) lost 2.7 ps of setup to its new routes and 2.8 ps
# more at sign-off, whose extraction lumps the long port wire and moves the
# port budgets' reference register 1.6 ps later. Setup keeps 11 ps, so that
# sign-off reads at least +5 ps.
set setup_margin  11
set hold_margin   7

# New and joined scan links keep the base's scan-link margin.
set scan_hold_margin 7

# ----------------------------------------------------------------------------
# Slack by corner
# ----------------------------------------------------------------------------
# The timer's scene queries give seconds, not the constraints' units.
proc worst_slack_ps {corner side} {
    return [expr {[sta::worst_slack_scene [sta::find_scene $corner] $side] * 1e12}]
}

set slack_lines [list [format "%-8s %-6s %10s %10s %10s %10s" state corner setup_ps tns_ns hold_ps hold_tns_ns]]
proc report_slack {label} {
    global flow_corners slack_lines
    foreach corner $flow_corners {
        set scene [sta::find_scene $corner]
        set line [format "%-8s %-6s %10.1f %10.2f %10.1f %10.2f" $label $corner \
            [worst_slack_ps $corner max] \
            [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
            [worst_slack_ps $corner min] \
            [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
        lappend slack_lines $line
        puts "revision: $line"
    }
}

# ----------------------------------------------------------------------------
# Base timing
# ----------------------------------------------------------------------------
# The base's own extraction times the unchanged nets until the new routes
# are extracted. The port budgets are read again on the extracted tree, as
# in the timing ECO stage.
foreach corner $flow_corners {
    read_spef -corner $corner $::env(REVISION_BASE_SPEF)
}
read_sdc $::env(SDC_FUNC)
report_slack base

# Endpoints near the margin, with their slack before the patch, so that the
# repair can tell the paths that the change made worse from those that the
# base signed off as they are.
set base_window [expr {$setup_margin + 30}]
set base_slack {}
foreach path_end [find_timing_paths -path_delay max -slack_max $base_window -group_path_count 5000 \
                      -endpoint_path_count 1 -scenes slow] {
    dict set base_slack [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
}

# ----------------------------------------------------------------------------
# Frozen objects
# ----------------------------------------------------------------------------
# Every clock net, the buffers and gates that drive them, and the macros are
# marked dont_touch, so that no later step changes them. The supplies are
# marked only for the route: dont_touch on a supply net refuses every cell
# that joins or leaves its rails (ODB-0372), which the patch, the repair and
# the fill must do.
set clock_nets {}
set supply_nets {}
set tree_cells {}
foreach net [$block getNets] {
    switch [$net getSigType] {
        CLOCK {
            lappend clock_nets $net
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { dict set tree_cells [[$iterm getInst] getName] [$iterm getInst] }
            }
        }
        POWER - GROUND {
            lappend supply_nets $net
        }
    }
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach object [concat $clock_nets [dict values $tree_cells] $macros] {
    $object setDoNotTouch 1
}
puts "revision: [llength $clock_nets] clock nets, [dict size $tree_cells] clock tree cells\
      and [llength $macros] macros held"

remove_fillers

# ----------------------------------------------------------------------------
# Cells of the base
# ----------------------------------------------------------------------------
# Taps and other physical cells stay out of the counts. Each cell's nets are
# kept by name, because the patch and the repair rewire cells that keep
# their master and place.
proc cell_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return $nets
}

proc physical {inst} {
    set master [$inst getMaster]
    return [expr {[$master getType] ne "CORE" || [string match DECAP* [$master getName]]
                  || [string match FILLER* [$master getName]]}]
}

set cells_before {}
foreach inst [$block getInsts] {
    if {[physical $inst]} continue
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [cell_nets $inst]]
}

# The step that first added or resized each cell, for the cell report
set first_step {}
proc note_step {label} {
    global cells_before first_step
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $first_step $name] || [physical $inst]} continue
        if {![dict exists $cells_before $name]
                || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
            dict set first_step $name $label
        }
    }
}

# ----------------------------------------------------------------------------
# Clock leaves of the new flops
# ----------------------------------------------------------------------------
# Connection lines name base instances as synthesis wrote them, and the
# database escapes their brackets.
proc find_base_pin {spec} {
    set block [ord::get_db_block]
    set split [string last / $spec]
    set name [string range $spec 0 [expr {$split - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} { error "revision: no instance $name" }
    set iterm [$inst findITerm [string range $spec [expr {$split + 1}] end]]
    if {$iterm eq "NULL"} { error "revision: no pin $spec" }
    return $iterm
}

# A leaf is a clock net driven by a tree cell that drives only sinks.
proc clock_leaf {net} {
    global tree_cells
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} { return 0 }
    set driven 0
    foreach iterm [$net getITerms] {
        set tree_cell [dict exists $tree_cells [[$iterm getInst] getName]]
        if {[$iterm isOutputSignal]} {
            set driven $tree_cell
        } elseif {$tree_cell} {
            return 0
        }
    }
    return $driven
}

set leaves {}
set connections [open $::env(REVISION_CONNECTIONS)]
while {[gets $connections line] >= 0} {
    regsub {#.*} $line {} line
    if {[lindex $line 0] ne "clock"} continue
    lassign $line kind port spec
    set net [[find_base_pin $spec] getNet]
    if {![clock_leaf $net]} {
        error "revision: clock $port reaches $spec, which is not on a leaf of the clock tree"
    }
    dict set leaves [$net getName] $net
}
close $connections

# The patch and the scan replacement connect new clock pins to these
# leaves, which dont_touch would refuse, so they are freed until then.
foreach net [dict values $leaves] {
    $net setDoNotTouch 0
}

# ----------------------------------------------------------------------------
# Scan paths before the patch
# ----------------------------------------------------------------------------
# Each scan flop, and each buffer or inverter between a flop and the next
# scan input or scan_out port, is kept with its input and output net, and
# each of those nets with its driver. A sweep of the patch can take such
# cells, and their successors are then joined to what fed them.
set scan_cells {}
set scan_drivers {}
proc scan_trace {net} {
    global scan_cells scan_drivers
    while {$net ne "NULL" && ![dict exists $scan_drivers [$net getName]]} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} return
        dict set scan_drivers [$net getName] [$driver getName]
        set cell [[$driver getMaster] getName]
        if {[string match SDFH* $cell]} {
            set input [[$driver findITerm SI] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
            set input [$driver findITerm A]
            set input [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        } else {
            return
        }
        dict set scan_cells [$driver getName] [list [expr {$input eq "NULL" ? "" : [$input getName]}] [$net getName]]
        set net $input
    }
}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { scan_trace [[$inst findITerm SI] getNet] }
}
foreach bterm [$block getBTerms] {
    if {[string match {scan_out\[*} [$bterm getName]]} { scan_trace [$bterm getNet] }
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
source $::env(REVISION_PATCH)
set patch [apply_revision_patch $::env(REVISION_NETLIST) $::env(REVISION_CONNECTIONS)]
puts "revision: patch added [llength [dict get $patch added]], removed [llength [dict get $patch removed]],\
      rewired [llength [dict get $patch rewired]] pins, [llength [dict get $patch absorbed]] gates took an input"

# ----------------------------------------------------------------------------
# Chains around removed cells
# ----------------------------------------------------------------------------
# The loads left on a removed scan cell's output go to the net that fed it,
# followed back past any run of removed cells.
proc driven {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return 1 }
    }
    return [llength [$net getBTerms]]
}

proc scan_feed {name} {
    global scan_cells scan_drivers
    set input [lindex [dict get $scan_cells $name] 0]
    set net [[ord::get_db_block] findNet $input]
    if {$net ne "NULL" && [driven $net]} { return $net }
    if {[dict exists $scan_drivers $input] && [dict exists $scan_cells [dict get $scan_drivers $input]]} {
        return [scan_feed [dict get $scan_drivers $input]]
    }
    error "revision: nothing feeds the chain at removed $name"
}

set bridged 0
set bridged_inputs {}
foreach name [dict get $patch removed] {
    if {![dict exists $scan_cells $name]} continue
    set output [$block findNet [lindex [dict get $scan_cells $name] 1]]
    if {$output eq "NULL" || [driven $output]} continue
    set feed [scan_feed $name]
    foreach iterm [$output getITerms] {
        $iterm disconnect
        $iterm connect $feed
        if {[[$iterm getMTerm] getName] eq "SI"} { lappend bridged_inputs $iterm }
        incr bridged
    }
    foreach bterm [$output getBTerms] {
        $bterm disconnect
        $bterm connect $feed
        incr bridged
    }
    odb::dbNet_destroy $output
}
puts "revision: $bridged pins joined to the chain around removed cells"

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
# Each new DFFHQN becomes the SDFH of the same drive and threshold, as in
# the floorplan stage, and must hang on a leaf that a clock line named.
set new_cells {}
set new_flops {}
foreach name [dict get $patch added] {
    set inst [$block findInst $name]
    if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> drive suffix]} {
        dict set new_cells $name $inst
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL" || ![dict exists $leaves [$clock_net getName]]} {
        error "revision: flop $name is not on a clock leaf of the connection lines"
    }
    $inst rename "${name}_plain"
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_$suffix] $name]
    foreach pin {CLK D QN} {
        set old_term [$inst findITerm $pin]
        set net [$old_term getNet]
        $old_term disconnect
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    odb::dbInst_destroy $inst
    dict set new_cells $name $scan_flop
    dict set new_flops $name $scan_flop
}
foreach name [dict get $patch absorbed] {
    dict set new_cells $name [$block findInst $name]
}

foreach net [dict values $leaves] {
    $net setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# First places
# ----------------------------------------------------------------------------
# Each new cell stands at the centroid of the placed pins on its nets. A
# flop counts the pins of its clock leaf too, which keeps it among the
# leaf's sinks: placed by its data pins alone, a trial patch's flops stood
# up to 100 um from their leaf, took its clock 180 ps late and needed 300
# hold buffers. Cells that reach only other new cells wait for them.
proc box_center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set core [$block getCoreArea]
proc place_at_centroid {inst} {
    global core
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} continue
            lappend points [box_center [$other_inst getBBox]]
        }
        foreach bterm [$net getBTerms] {
            lappend points [box_center [$bterm getBBox]]
        }
    }
    if {![llength $points]} { return 0 }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    set master [$inst getMaster]
    set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return 1
}

set unplaced [dict keys $new_cells]
set progress 1
while {[llength $unplaced] && $progress} {
    set waiting [lmap name $unplaced { if {[place_at_centroid [dict get $new_cells $name]]} continue; set name }]
    set progress [expr {[llength $waiting] < [llength $unplaced]}]
    set unplaced $waiting
}
if {[llength $unplaced]} {
    error "revision: no placed pin near [join $unplaced {, }]"
}

# The first pass sees only the cells placed before each one, so the passes
# are repeated with every new cell in its place until they settle.
for {set pass 0} {$pass < 20} {incr pass} {
    dict for {name inst} $new_cells {
        place_at_centroid $inst
    }
}

# ----------------------------------------------------------------------------
# Clock leaves of the new flops
# ----------------------------------------------------------------------------
# The patch names one leaf for each of its clocks. Its seven flops on one
# leaf took that leaf's slew to 66 ps at SS against the limit of 60 ps, and
# two on one leaf took another to 60.1 ps, so a leaf keeps one new flop. The
# others move to the nearest leaves that pass the same gates to the same
# clock port, one on each.
set leaf_flops 1
proc leaf_gates {net} {
    set gates {}
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} {
            return [concat $gates [lmap bterm [$net getBTerms] { $bterm getName }]]
        }
        if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} { lappend gates [$driver getName] }
        set net ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                set net [$iterm getNet]
            }
        }
        if {$net eq ""} { return $gates }
    }
}

proc leaf_driver_center {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [box_center [[$iterm getInst] getBBox]] }
    }
}

set gained [dict create]
dict for {name flop} $new_flops {
    dict lappend gained [[[$flop findITerm CLK] getNet] getName] $flop
}
set moved_flops 0
dict for {leaf_name flops} $gained {
    if {[llength $flops] <= $leaf_flops} continue
    set leaf [$block findNet $leaf_name]
    set gates [leaf_gates $leaf]
    set candidates {}
    foreach net $clock_nets {
        if {$net eq $leaf || [dict exists $gained [$net getName]] || ![clock_leaf $net]} continue
        if {[leaf_gates $net] ne $gates} continue
        lappend candidates $net
    }
    foreach flop [lrange $flops $leaf_flops end] {
        lassign [box_center [$flop getBBox]] x y
        set best ""
        set best_distance 0
        foreach net $candidates {
            if {[dict exists $gained [$net getName]] && [llength [dict get $gained [$net getName]]] >= $leaf_flops} continue
            lassign [leaf_driver_center $net] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best eq ""} { error "revision: no leaf of [$leaf getName]'s gates left for [$flop getName]" }
        set clock_pin [$flop findITerm CLK]
        $leaf setDoNotTouch 0
        $best setDoNotTouch 0
        $clock_pin disconnect
        $clock_pin connect $best
        $leaf setDoNotTouch 1
        $best setDoNotTouch 1
        dict set leaves [$best getName] $best
        dict lappend gained [$best getName] $flop
        incr moved_flops
    }
}
puts "revision: $moved_flops new flops moved to other leaves of the same gates, at most $leaf_flops a leaf"
for {set pass 0} {$pass < 20} {incr pass} {
    dict for {name inst} $new_cells {
        place_at_centroid $inst
    }
}

# ----------------------------------------------------------------------------
# Chain stitching
# ----------------------------------------------------------------------------
# A new flop enters the chain at the nearest flop of its clock domain whose
# output goes straight to the next scan input or to a scan_out port. Its
# scan enable is that flop's, a leaf of the enable tree. The first stage of
# a synchronizer is passed over, since its second stage must follow it.
proc clock_port {net} {
    while {$net ne "NULL"} {
        set ports [$net getBTerms]
        if {[llength $ports]} { return [[lindex $ports 0] getName] }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} { return "" }
        set input [$driver findITerm A]
        if {$input eq "NULL"} { set input [$driver findITerm CLK] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

proc scan_successors {net} {
    set successors {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            lappend successors $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match {scan_out\[*} [$bterm getName]]} { lappend successors $bterm }
    }
    return $successors
}

set domain_of {}
proc flop_domain {inst} {
    global domain_of
    set net [[$inst findITerm CLK] getNet]
    if {![dict exists $domain_of [$net getName]]} { dict set domain_of [$net getName] [clock_port $net] }
    return [dict get $domain_of [$net getName]]
}

set stitches {}
dict for {name flop} $new_flops {
    set domain [flop_domain $flop]
    lassign [box_center [$flop getBBox]] x y
    set candidates {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $new_flops [$inst getName]]
                || [string match *first_stage* [$inst getName]] || [$inst isDoNotTouch]} continue
        lassign [box_center [$inst getBBox]] other_x other_y
        lappend candidates [list [expr {abs($other_x - $x) + abs($other_y - $y)}] $inst]
    }
    # Both links of the new flop span at least 8 um, since a shorter one
    # held its hold only by a few ps once routed. A link between the new
    # flop's own leaf and its neighbours is taken where one lies within
    # 40 um, as the base's chains keep each link on one leaf: a link from an
    # earlier leaf to a later one lost 22 ps of hold once routed.
    set previous ""
    set span [expr {8 * $dbu}]
    set leaf [[$flop findITerm CLK] getNet]
    foreach same_leaf {1 0} {
        foreach candidate [lsort -integer -index 0 $candidates] {
            if {[lindex $candidate 0] < $span} continue
            if {$same_leaf && [lindex $candidate 0] > 40 * $dbu} break
            set inst [lindex $candidate 1]
            set qn_net [[$inst findITerm QN] getNet]
            if {$qn_net eq "NULL" || [llength [scan_successors $qn_net]] != 1 || [flop_domain $inst] ne $domain} continue
            if {$same_leaf && [[$inst findITerm CLK] getNet] ne $leaf} continue
            set next [lindex [scan_successors $qn_net] 0]
            if {[$next getTypeName] eq "dbITerm"} {
                if {[[$next getInst] isDoNotTouch]} continue
                if {$same_leaf && [[[$next getInst] findITerm CLK] getNet] ne $leaf} continue
                lassign [box_center [[$next getInst] getBBox]] next_x next_y
                if {abs($next_x - $x) + abs($next_y - $y) < $span} continue
            } elseif {$same_leaf} continue
            set previous $inst
            break
        }
        if {$previous ne ""} break
    }
    if {$previous eq ""} { error "revision: no chain of $domain takes $name" }

    set successor [lindex [scan_successors $qn_net] 0]
    set own_net [[$flop findITerm QN] getNet]
    if {$own_net eq "NULL"} {
        set own_net [odb::dbNet_create $block "${name}_scan"]
        [$flop findITerm QN] connect $own_net
    }
    $successor disconnect
    $successor connect $own_net
    [$flop findITerm SI] connect $qn_net
    [$flop findITerm SE] connect [[$previous findITerm SE] getNet]
    set next_name [expr {[$successor getTypeName] eq "dbBTerm" ? [$successor getName] : [[$successor getInst] getName]}]
    lappend stitches [format "%-40s %-8s after %s, before %s" $name $domain [$previous getName] $next_name]
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
# Unchanged cells are locked, so that only the given cells move. Where they
# find no room, the cells within 10 um of them may move as well, but for
# frozen cells and clock sinks, whose leaves would be routed again.
proc clock_sink {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

proc legalize {movable} {
    set block [ord::get_db_block]
    set targets {}
    dict for {name inst} $movable {
        dict set targets $name [$inst getLocation]
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {![dict exists $movable [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set failed [catch { detailed_placement; check_placement } message]
    if {$failed} {
        puts "revision: legalization with neighbours locked failed: $message"
        set reach [expr {10 * [$block getDbUnitsPerMicron]}]
        set freed 0
        foreach inst $locked {
            if {[$inst isDoNotTouch] || [clock_sink $inst]} continue
            lassign [box_center [$inst getBBox]] x y
            foreach cell [dict values $movable] {
                lassign [box_center [$cell getBBox]] cell_x cell_y
                if {abs($x - $cell_x) < $reach && abs($y - $cell_y) < $reach} {
                    $inst setPlacementStatus PLACED
                    incr freed
                    break
                }
            }
        }
        puts "revision: $freed neighbours freed"
        detailed_placement
        check_placement
    }

    # A cell pushed more than 2 um from its place in a full row takes it
    # back, and the cells within 3 um of it may step aside.
    set step [expr {2 * [$block getDbUnitsPerMicron]}]
    set reach [expr {3 * [$block getDbUnitsPerMicron]}]
    set displaced {}
    dict for {name inst} $movable {
        lassign [dict get $targets $name] x y
        lassign [$inst getLocation] legal_x legal_y
        if {abs($legal_x - $x) + abs($legal_y - $y) > $step} { dict set displaced $name [list $x $y] }
    }
    if {[dict size $displaced]} {
        set freed 0
        foreach inst $locked {
            if {[$inst getPlacementStatus] ne "LOCKED" || [$inst isDoNotTouch] || [clock_sink $inst]} continue
            lassign [box_center [$inst getBBox]] x y
            dict for {name target} $displaced {
                lassign $target target_x target_y
                if {abs($x - $target_x) < $reach && abs($y - $target_y) < $reach} {
                    $inst setPlacementStatus PLACED
                    incr freed
                    break
                }
            }
        }
        dict for {name target} $displaced {
            [dict get $movable $name] setLocation {*}$target
        }
        puts "revision: [dict size $displaced] cells pushed over 2 um placed again, $freed neighbours freed"
        detailed_placement
        check_placement
    }

    foreach inst $locked {
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }
}

legalize $new_cells

# ----------------------------------------------------------------------------
# Changed paths
# ----------------------------------------------------------------------------
# The changed endpoints are those that the new cells reach, and the new
# flops' data pins. The cells of their fan-in cones form the region that
# repair may change.
# Patch names may hold brackets, so the timer's objects are taken from the
# database's rather than found by name.
set new_pins {}
set new_outputs {}
foreach inst [dict values $new_cells] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        lappend new_pins [sta::db_to_sta_pin $iterm]
        if {[$iterm isOutputSignal]} { lappend new_outputs [sta::db_to_sta_pin $iterm] }
    }
}
set endpoints [get_fanout -from $new_outputs -endpoints_only]
foreach flop [dict values $new_flops] {
    lappend endpoints [sta::db_to_sta_pin [$flop findITerm D]]
}
set region {}
foreach cell [get_fanin -to $endpoints -only_cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL"} { dict set region [$inst getName] 1 }
}
puts "revision: [llength $endpoints] changed endpoints, [dict size $region] cells in their cones"

# Worst slack of the paths through or to the given pins, from the timer's
# report.
proc path_slack {option pins side corner} {
    global stage
    report_checks $option $pins -path_delay $side -scenes $corner -format slack_only > $stage.slack
    set file [open $stage.slack]
    set worst ""
    foreach {- slack} [regexp -all -line -inline {^\S+\s+(-?[0-9.]+)$} [read $file]] {
        set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
    }
    close $file
    file delete $stage.slack
    return [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
}

proc below {slack limit} {
    return [expr {$slack ne "none" && $slack < $limit}]
}

# The changed paths pass through a new cell, a base pin that the patch moved
# to another net, or the driver of a net that gained a load. The timer's
# pins are taken anew each time, since a resized cell's pins are new objects
# to the timer.
set moved_pins [dict get $patch rewired]
proc changed_pins {} {
    global new_cells moved_pins
    set block [ord::get_db_block]
    set iterms {}
    foreach name [dict keys $new_cells] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
            lappend iterms $iterm
        }
    }
    foreach spec $moved_pins {
        if {![string match PORT:* $spec]} { lappend iterms [find_base_pin $spec] }
    }
    set pins {}
    foreach iterm $iterms {
        lappend pins [sta::db_to_sta_pin $iterm]
        if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} { lappend pins [sta::db_to_sta_pin $other] }
        }
    }
    return [lsort -unique $pins]
}

proc changed_slack {side corner} {
    return [path_slack -through [changed_pins] $side $corner]
}

set changed_lines [list [format "%-8s %-6s %10s %10s" state corner setup_ps hold_ps]]
proc report_changed {label} {
    global flow_corners changed_lines
    note_step $label
    foreach corner $flow_corners {
        set line [format "%-8s %-6s %10s %10s" $label $corner [changed_slack max $corner] [changed_slack min $corner]]
        lappend changed_lines $line
        puts "revision: changed paths $line"
    }
}

proc report_changed_paths {file} {
    global flow_corners
    set pins [changed_pins]
    foreach corner $flow_corners {
        report_checks -through $pins -path_delay max -scenes $corner -group_path_count 10 -fields {slew cap fanout} >> $file
        report_checks -through $pins -path_delay min -scenes $corner -group_path_count 10 -fields {slew cap fanout} >> $file
    }
}

file delete $reports/revision_paths_placed.txt
report_changed_paths $reports/revision_paths_placed.txt
report_changed placed

# ----------------------------------------------------------------------------
# Drivers of long new nets
# ----------------------------------------------------------------------------
# A new cell that drives a net beyond its neighbours (the output stage and
# the scheduler stand 200 um apart) takes the strongest master of its
# function before repair, which would rather set such a path apart than
# size it.
proc strongest_master {master} {
    if {![regexp {^(.*)x(\d+)(f?)_ASAP7_75t_(\w+)$} [$master getName] -> function -> -> vt]} { return $master }
    set best $master
    set best_drive 0
    foreach library [[ord::get_db] getLibs] {
        foreach candidate [$library getMasters] {
            if {![regexp "^${function}x(\\d+)f?_ASAP7_75t_${vt}\$" [$candidate getName] -> drive]} continue
            if {$drive > $best_drive} {
                set best $candidate
                set best_drive $drive
            }
        }
    }
    return $best
}

set strengthened 0
foreach inst [dict values $new_cells] {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set xs {}
        set ys {}
        foreach pin [[$iterm getNet] getITerms] {
            lassign [box_center [[$pin getInst] getBBox]] x y
            lappend xs $x
            lappend ys $y
        }
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        set span [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
        if {$span < 15} continue
        set master [strongest_master [$inst getMaster]]
        if {$master ne [$inst getMaster]} {
            $inst swapMaster $master
            incr strengthened
        }
    }
}
puts "revision: $strengthened new cells driving nets over 15 um take their strongest master"

# A new gate at its strongest master that still drives many loads apart
# (the credit hold term feeds a gate beside each group's credit flag)
# drives one buffer beside it, which drives the loads. A buffer at the
# centre of the loads left the gate a long wire of its own.
set fanout_buffers 0
foreach inst [dict values $new_cells] {
    if {[strongest_master [$inst getMaster]] ne [$inst getMaster]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        set xs {}
        set ys {}
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            lassign [box_center [[$pin getInst] getBBox]] x y
            lappend xs $x
            lappend ys $y
        }
        if {[llength $xs] < 6} continue
        set sorted_x [lsort -integer $xs]
        set sorted_y [lsort -integer $ys]
        set span [expr {([lindex $sorted_x end] - [lindex $sorted_x 0] + [lindex $sorted_y end] - [lindex $sorted_y 0]) / double($dbu)}]
        if {$span < 15} continue
        lassign [box_center [$inst getBBox]] x y
        set x [expr {$x / double($dbu)}]
        set y [expr {$y / double($dbu)}]
        puts [format "revision: %s drives %d loads over %.1f um, buffered at (%.1f, %.1f)" [$inst getName] [llength $xs] $span $x $y]
        set names_before {}
        foreach other [$block getInsts] { dict set names_before [$other getName] 1 }
        insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net [$net getName] -location [list $x $y] \
            -buffer_name revision_fanout -net_name revision_fanout_net
        foreach other [$block getInsts] {
            if {![dict exists $names_before [$other getName]]} {
                dict set new_cells [$other getName] $other
                incr fanout_buffers
            }
        }
    }
}
puts "revision: $fanout_buffers buffers after new gates whose loads lie apart"

# A hold buffer of the base that now also drives a patch input (the credit
# inputs' port buffers reach the kill merge beside the output stage) takes
# a plain buffer, which repair can size. Hold repair below adds back the
# delay on the base's own branch where it is needed.
set unheld {}
foreach inst [dict values $new_cells] {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach pin [[$iterm getNet] getITerms] {
            if {![$pin isOutputSignal]} continue
            set driver [$pin getInst]
            if {[dict exists $new_cells [$driver getName]] || [$driver isDoNotTouch]} continue
            if {![regexp {^HB\d+xp67_ASAP7_75t_(\w+)$} [[$driver getMaster] getName] -> vt]} continue
            set master [[ord::get_db] findMaster BUFx3_ASAP7_75t_$vt]
            if {$master eq "NULL"} continue
            $driver swapMaster $master
            dict set unheld [$driver getName] $driver
        }
    }
}
puts "revision: [dict size $unheld] hold buffers of the base driving patch inputs take a plain buffer"
legalize [dict merge $new_cells $unheld]
report_changed strong

# ----------------------------------------------------------------------------
# Repair on the changed paths
# ----------------------------------------------------------------------------
# Repair works in widening rings, so that the base is changed only where the
# patch's own cells cannot meet the margin: first the new cells, sized
# alone, then with the cells that drive or load them, and last the cells of
# the paths that still fail. Cells and nets outside a ring are held for the
# repair and freed after it.
proc hold_outside {ring} {
    set block [ord::get_db_block]
    set held {}
    foreach inst [$block getInsts] {
        if {[dict exists $ring [$inst getName]] || [$inst isDoNotTouch] || [physical $inst]} continue
        $inst setDoNotTouch 1
        lappend held $inst
    }
    foreach net [$block getNets] {
        if {[$net isDoNotTouch] || [$net getSigType] in {POWER GROUND}} continue
        set inside 0
        foreach iterm [$net getITerms] {
            if {[dict exists $ring [[$iterm getInst] getName]]} { set inside 1; break }
        }
        if {$inside} continue
        $net setDoNotTouch 1
        lappend held $net
    }
    return $held
}

proc release {held} {
    foreach object $held {
        $object setDoNotTouch 0
    }
}

set own_ring {}
set near_ring {}
foreach inst [dict values $new_cells] {
    dict set own_ring [$inst getName] 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {![[$other_inst getMaster] isBlock]} { dict set near_ring [$other_inst getName] 1 }
        }
    }
}

# A long net from a base register to the patch (the header store's transit
# notices reach the kill compare beside the output stage over 120 to 175 um)
# is buffered by its slew and load before any path is sized, since sizing
# alone cannot drive it and repair would size every path behind it.
set held [hold_outside $near_ring]
repair_design -slew_margin 20
release $held
set buffered {}
foreach inst [$block getInsts] {
    if {![physical $inst] && ![dict exists $cells_before [$inst getName]] && ![dict exists $new_cells [$inst getName]]} {
        dict set buffered [$inst getName] $inst
    }
}
puts "revision: [dict size $buffered] buffers on the new long nets"
if {[dict size $buffered]} { legalize $buffered }
report_changed buffered

# The margin covers the new wires and sign-off's own extraction and port
# budget reference.
foreach ring [list $own_ring $near_ring] {
    if {![below [changed_slack max slow] $setup_margin]} break
    set held [hold_outside $ring]
    repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_buffer_removal -skip_gate_cloning \
        -skip_pin_swap -skip_cell_moves
    release $held
    report_changed sized
}
# What is left is repaired on the cells of the failing paths alone, a few
# rounds at most, each on the paths that still fail. A path fails where its
# endpoint is below the margin and below its slack in the base. Besides the
# paths through the patch, that takes in paths whose gates now see inputs
# switch together: the router's timer adds up to 10 ps at each such gate,
# and on the base the group terms' readers saw none.
proc failing_path_cells {label} {
    global setup_margin base_slack base_window repair_lines
    set cells {}
    foreach path_end [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 200 \
                          -endpoint_path_count 1 -scenes slow] {
        set endpoint [get_full_name [get_property $path_end endpoint]]
        set before [expr {[dict exists $base_slack $endpoint] ? [dict get $base_slack $endpoint] : $base_window}]
        set slack [get_property $path_end slack]
        if {$slack > $before - 0.5} continue
        lappend repair_lines [format "%-8s %-64s %10.1f %10s" $label $endpoint $slack \
            [expr {[dict exists $base_slack $endpoint] ? [format %.1f $before] : "-"}]]
        foreach point [get_property $path_end points] {
            set iterm [sta::sta_to_db_pin [get_property $point pin]]
            if {$iterm eq "NULL" || [$iterm getTypeName] ne "dbITerm"} continue
            set inst [$iterm getInst]
            if {![[$inst getMaster] isBlock]} { dict set cells [$inst getName] 1 }
        }
    }
    return $cells
}

set repair_lines [list [format "%-8s %-64s %10s %10s" round endpoint setup_ps base_ps]]
for {set round 0} {$round < 4} {incr round} {
    set ring [failing_path_cells "path$round"]
    if {![dict size $ring]} break
    set held [hold_outside $ring]
    repair_timing -setup -setup_margin $setup_margin -skip_remap -skip_cell_moves -skip_gate_cloning
    release $held
    report_changed "path$round"
}

# A base register that launches a changed path near or below the margin
# takes its strongest master: the credit flags and the message search
# launch the credit hold, whose gates follow the base's own grant logic.
set launchers {}
foreach path_end [find_timing_paths -path_delay max -slack_max $base_window -group_path_count 400 \
                      -endpoint_path_count 20 -unique_paths_to_endpoint -scenes slow] {
    set changed 0
    foreach point [get_property $path_end points] {
        set point_iterm [sta::sta_to_db_pin [get_property $point pin]]
        if {$point_iterm ne "NULL" && [$point_iterm getTypeName] eq "dbITerm"
                && [dict exists $new_cells [[$point_iterm getInst] getName]]} {
            set changed 1
            break
        }
    }
    if {!$changed} continue
    set iterm [sta::sta_to_db_pin [get_property $path_end startpoint]]
    if {$iterm eq "NULL" || [$iterm getTypeName] ne "dbITerm"} continue
    set inst [$iterm getInst]
    if {[dict exists $new_cells [$inst getName]] || [$inst isDoNotTouch]} continue
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set master [strongest_master [$inst getMaster]]
    if {$master ne [$inst getMaster]} {
        $inst swapMaster $master
        dict set launchers [$inst getName] $inst
    }
}
puts "revision: [dict size $launchers] registers launching changed paths near the margin take their strongest master"
if {[dict size $launchers]} {
    legalize $launchers
    report_changed launch
}

set fenced [hold_outside $near_ring]
if {[below [changed_slack min slow] $hold_margin] || [below [changed_slack min fast] $hold_margin]} {
    repair_timing -hold -hold_margin $hold_margin -skip_cell_moves
}
note_step hold

# The new and joined scan links are timed with the scan controls free, as
# in shift. Hold is period-free, so the functional clocks serve.
set scan_inputs [lmap iterm $bridged_inputs { sta::db_to_sta_pin $iterm }]
foreach flop [dict values $new_flops] {
    lappend scan_inputs [sta::db_to_sta_pin [$flop findITerm SI]]
    foreach successor [scan_successors [[$flop findITerm QN] getNet]] {
        if {[$successor getTypeName] eq "dbITerm"} { lappend scan_inputs [sta::db_to_sta_pin $successor] }
    }
}
if {[llength $scan_inputs]} {
    # Only the links themselves may take hold buffers, and base links that
    # sit within the margin are left as they were signed off.
    release $fenced
    set link_ring {}
    foreach pin $scan_inputs {
        set iterm [sta::sta_to_db_pin $pin]
        dict set link_ring [[$iterm getInst] getName] 1
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} { dict set link_ring [[$other getInst] getName] 1 }
        }
    }
    set fenced [hold_outside $link_ring]
    unset_case_analysis [get_ports {scan_en test_mode}]
    report_checks -to $scan_inputs -path_delay min -scenes fast -format end -group_path_count 100 > $reports/revision_scan_hold.txt
    if {[below [path_slack -to $scan_inputs min fast] $scan_hold_margin]} {
        repair_timing -hold -hold_margin $scan_hold_margin -skip_cell_moves
        report_checks -to $scan_inputs -path_delay min -scenes fast -format end -group_path_count 100 >> $reports/revision_scan_hold.txt
    }
    note_step scan
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

foreach object $fenced {
    $object setDoNotTouch 0
}

# ----------------------------------------------------------------------------
# Changed cells
# ----------------------------------------------------------------------------
set added {}
set resized {}
foreach inst [$block getInsts] {
    if {[physical $inst]} continue
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        dict set added $name $inst
    } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
        dict set resized $name $inst
    }
}
set removed {}
foreach name [dict keys $cells_before] {
    if {[$block findInst $name] eq "NULL"} { lappend removed $name }
}

legalize [dict merge $added $resized]

filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_*
                  DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# ----------------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------------
# A net is routed again if one of its pins was added, removed, resized,
# moved or rewired. Nets that a cell left count too, since their wires
# still reach the cell.
set touched {}
set moved {}
dict for {name before} $cells_before {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set nets [lindex $before 2]
    } elseif {[lindex $before 1] ne [$inst getLocation]} {
        dict set moved $name $inst
        set nets [concat [lindex $before 2] [cell_nets $inst]]
    } elseif {[dict exists $resized $name]} {
        set nets [concat [lindex $before 2] [cell_nets $inst]]
    } elseif {[lindex $before 2] ne [cell_nets $inst]} {
        # A rewired cell in its place: only the nets of the changed pins,
        # so that a clock gate whose enable was rewired keeps its clock.
        set nets {}
        foreach old [lindex $before 2] new [cell_nets $inst] {
            if {$old ne $new} { lappend nets $old $new }
        }
    } else {
        continue
    }
    foreach net_name $nets {
        dict lappend touched $net_name $name
    }
}
dict for {name inst} $added {
    foreach net_name [cell_nets $inst] {
        dict lappend touched $net_name $name
    }
}

# A leaf that gained a flop, or whose sink was resized, is routed again
# like any other net, so its dont_touch is lifted until the route is done.
# Nets higher in the tree must not change.
set rerouted {}
set opened_leaves {}
foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getSigType] eq "CLOCK"} {
        if {![clock_leaf $net]} {
            error "revision: clock net $net_name above the leaves changed, at [lsort -unique [dict get $touched $net_name]]"
        }
        $net setDoNotTouch 0
        lappend opened_leaves $net
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $net_name
}

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------
foreach net $supply_nets {
    $net setDoNotTouch 1
}

# A detailed route on a routed block can stop at a pin without an access
# point (DRT-1231) on a net that was not touched. That net's wires are
# destroyed too and the route runs again.
global_route -end_incremental
for {set attempt 1} {1} {incr attempt} {
    if {![catch { detailed_route -output_drc $reports/revision_drc.rpt -verbose 1 } message]} break
    if {$attempt > 2 || ![string match *DRT-1231* $message]
            || ![regexp {for (\S+)/([^\s.]+)} $message -> inst_name pin_name]} {
        error $message
    }
    puts "revision: detailed route stopped ($message), routing the pin's net again"
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    global_route -start_incremental
    odb::dbWire_destroy [[$iterm getNet] getWire]
    lappend rerouted [[$iterm getNet] getName]
    global_route -end_incremental
}

foreach net $opened_leaves {
    $net setDoNotTouch 1
}

set violations 0
if {[file exists $reports/revision_drc.rpt]} {
    set file [open $reports/revision_drc.rpt]
    set violations [regexp -all -line {^violation type} [read $file]]
    close $file
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
# Extraction drops the patches that the router left on its wires, so the
# database is saved before it.
write_db $::env(FLOW_OUTPUT)

read_signoff_extraction $stage.spef
read_sdc $::env(SDC_FUNC)
report_slack revised
report_changed routed
file delete $reports/revision_paths.txt
report_changed_paths $reports/revision_paths.txt
file delete $stage.spef

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
proc microns {point} {
    global dbu
    return [format "%.3f %.3f" [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}]]
}

proc step_of {name} {
    global first_step
    return [expr {[dict exists $first_step $name] ? [dict get $first_step $name] : "-"}]
}

set file [open $reports/revision_cells.txt w]
puts $file [format "%-8s %-8s %-48s %-24s %-24s %s" change step name master before after]
dict for {name inst} $added {
    puts $file [format "%-8s %-8s %-48s %-24s %-24s %s" added [step_of $name] $name [[$inst getMaster] getName] - \
        [microns [$inst getLocation]]]
}
dict for {name inst} $resized {
    set before [dict get $cells_before $name]
    puts $file [format "%-8s %-8s %-48s %-24s %-24s %s" resized [step_of $name] $name \
        "[lindex $before 0] > [[$inst getMaster] getName]" [microns [lindex $before 1]] [microns [$inst getLocation]]]
}
foreach name $removed {
    set before [dict get $cells_before $name]
    puts $file [format "%-8s %-8s %-48s %-24s %-24s %s" removed - $name [lindex $before 0] [microns [lindex $before 1]] -]
}
dict for {name inst} $moved {
    set before [dict get $cells_before $name]
    puts $file [format "%-8s %-8s %-48s %-24s %-24s %s" moved - $name [[$inst getMaster] getName] \
        [microns [lindex $before 1]] [microns [$inst getLocation]]]
}
close $file

set file [open $reports/revision_nets.txt w]
puts $file [join [lsort $rerouted] \n]
close $file

set file [open $reports/revision_repair.txt w]
puts $file [join $repair_lines \n]
close $file

set file [open $reports/revision_scan.txt w]
puts $file [join $stitches \n]
close $file

set changed [expr {[dict size $added] + [dict size $resized]}]
set file [open $reports/revision_summary.txt w]
puts $file [format "%-24s %8s %8s" figure value limit]
puts $file [format "%-24s %8d %8d" "added or resized" $changed $added_limit]
puts $file [format "%-24s %8d %8s" added [dict size $added] -]
puts $file [format "%-24s %8d %8s" resized [dict size $resized] -]
puts $file [format "%-24s %8d %8s" removed [llength $removed] -]
puts $file [format "%-24s %8d %8d" moved [dict size $moved] $moved_limit]
puts $file [format "%-24s %8d %8s" "nets routed again" [llength $rerouted] -]
puts $file [format "%-24s %8d %8d" "router violations" $violations 0]
puts $file ""
puts $file "Worst slack of the whole design"
puts $file [join $slack_lines \n]
puts $file ""
puts $file "Worst slack of the paths through the new cells"
puts $file [join $changed_lines \n]
close $file

puts "revision: [dict size $added] added, [dict size $resized] resized, [llength $removed] removed,\
      [dict size $moved] moved, [llength $rerouted] nets routed again, $violations router violations"
report_design_area

# The tree must keep its cells: no clock net may have gained a driver.
set tree_after 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr tree_after }
    }
}

set broken {}
if {$tree_after != [dict size $tree_cells]} {
    lappend broken "$tree_after clock tree cells, [dict size $tree_cells] in the base"
}
# The limits on the counts are the specification's, and the sign-off
# configuration of the revision holds them as goals. The stage reports a
# count over its limit and keeps the database, so that the revision can be
# signed off with the miss listed.
if {$changed > $added_limit} { puts "revision: over the limit, $changed cells added or resized, limit $added_limit" }
if {[dict size $moved] > $moved_limit} { puts "revision: over the limit, [dict size $moved] cells moved, limit $moved_limit" }
if {$violations} { lappend broken "$violations router violations" }
if {[llength $broken]} {
    puts "revision: failed, [join $broken {, }]"
    exit 1
}
