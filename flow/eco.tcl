# ============================================================================
# eco.tcl : timing repair on the routed database
# ============================================================================

set flow_dir [file dirname [info script]]
set flow_corners {slow fast}
set ::clock_tree_built 1
source $flow_dir/setup.tcl
source $flow_dir/change_margin.tcl

set reports $::env(FLOW_REPORTS)
set stage [file rootname $::env(FLOW_OUTPUT)]
set block [ord::get_db_block]

# Hold repair may use the delay cells, as in the routing stage.
unset_dont_use {HB*xp67_ASAP7_75t_*}

# ----------------------------------------------------------------------------
# Unchanged database
# ----------------------------------------------------------------------------
# Extraction drops the patches that the router left on its wires, so the
# database is saved before it, and this copy stands if nothing is repaired.
# The router's report is written again here and after the new routes,
# so that it always describes the routing that the final stage reads.
write_db $::env(FLOW_OUTPUT)
drt::check_drc -output_file $reports/route_drc.rpt

# ----------------------------------------------------------------------------
# Parasitics and slack
# ----------------------------------------------------------------------------

# The timer's scene queries give seconds, not the constraints' units.
proc worst_slack_ps {corner side} {
    return [expr {[sta::worst_slack_scene [sta::find_scene $corner] $side] * 1e12}]
}

proc report_slack {label} {
    global flow_corners
    puts [format "eco: %-6s %-6s %10s %10s %10s %10s" $label corner setup_ps tns_ns hold_ps hold_tns_ns]
    foreach corner $flow_corners {
        set scene [sta::find_scene $corner]
        puts [format "eco: %-6s %-6s %10.1f %10.2f %10.1f %10.2f" $label $corner \
            [worst_slack_ps $corner max] \
            [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
            [worst_slack_ps $corner min] \
            [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
    }
}

read_signoff_extraction $stage.spef

# The port budgets count from the mean clock arrival at the port registers.
# Read again on the extracted tree, they take the reference register that
# sign-off takes; the estimate's choice read ntf_ready paths 8 ps too kind.
read_sdc $::env(SDC_FUNC)
report_slack before

# The routed layout keeps 12 ps of setup on its extracted wires, since
# sign-off asks for +10 ps and hold buffers added after the setup repair
# cost about a picosecond. Hold keeps each class's worst gap between this
# extraction and sign-off's at the fast corner, plus the 6 ps that sign-off
# must show.
set setup_margin 12
set hold_margins [dict create sram 7 reg 7 scan 7]
set hold_margin [tcl::mathfunc::max {*}[dict values $hold_margins]]
set hold_slack [expr {min([worst_slack_ps slow min], [worst_slack_ps fast min])}]
if {[worst_slack_ps slow max] >= $setup_margin && $hold_slack >= $hold_margin} {
    puts "eco: nothing to repair, 0 cells changed"
    file delete $stage.spef
    exit
}

# ----------------------------------------------------------------------------
# Cells before the repair
# ----------------------------------------------------------------------------
# Fillers and decaps leave the rows, so that resized and new cells find
# room. Each cell's nets are kept by name, because buffering and pin swaps
# rewire cells that keep their master and place.
remove_fillers

proc cell_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return $nets
}

set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [cell_nets $inst]]
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------
# Sizing alone goes first, since it keeps the netlist's connections. The
# other moves follow only where sizing leaves a miss.
repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
if {[worst_slack_ps slow max] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
}

# ----------------------------------------------------------------------------
# Hold check
# ----------------------------------------------------------------------------
set hold_slack [expr {min([worst_slack_ps slow min], [worst_slack_ps fast min])}]
puts [format "eco: hold after setup repair %.1f ps" $hold_slack]
if {$hold_slack < $hold_margin} {
    repair_hold_by_class $hold_margins
}

# ----------------------------------------------------------------------------
# Changed cells
# ----------------------------------------------------------------------------
set added {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        dict set added $name $inst
    } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
        dict set resized $name $inst
    }
}
set removed {}
foreach name [dict keys $cells_before] {
    if {[$block findInst $name] eq "NULL"} {
        lappend removed $name
    }
}

# ----------------------------------------------------------------------------
# Legalization of the changed cells
# ----------------------------------------------------------------------------
# Unchanged cells are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $added $name] && ![dict exists $resized $name]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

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
set moved 0
dict for {name before} $cells_before {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set nets [lindex $before 2]
    } elseif {[lindex $before 1] ne [$inst getLocation]} {
        incr moved
        set nets [concat [lindex $before 2] [cell_nets $inst]]
    } elseif {[dict exists $resized $name] || [lindex $before 2] ne [cell_nets $inst]} {
        set nets [concat [lindex $before 2] [cell_nets $inst]]
    } else {
        continue
    }
    foreach net_name $nets {
        dict set touched $net_name 1
    }
}
dict for {name inst} $added {
    foreach net_name [cell_nets $inst] {
        dict set touched $net_name 1
    }
}

set rerouted 0
foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------
global_route -end_incremental
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

set changed [expr {[dict size $added] + [dict size $resized] + [llength $removed]}]
puts "eco: $changed cells changed ([dict size $added] added, [dict size $resized] resized,\
      [llength $removed] removed), $moved moved, $rerouted nets routed again"

# ----------------------------------------------------------------------------
# Database and slack
# ----------------------------------------------------------------------------
write_db $::env(FLOW_OUTPUT)

read_signoff_extraction $stage.spef
report_slack after
report_design_area
file delete $stage.spef
