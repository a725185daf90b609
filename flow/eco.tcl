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
set dbu [$block getDbUnitsPerMicron]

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

# The tree builder sizes its buffers on estimated wires. Where an extracted
# clock net brings a pin within 3 ps of the 60 ps clock-path limit, its
# buffer takes the next stronger master. A buffer already at full drive
# keeps it, and the far pin gets a buffer of its own halfway along, ahead
# of the repairs, so that they see its delay. On route_12 a BUFx24 drove a
# leaf net of 90 by 48 um whose far buffer, 72 um away, read 61.3 ps at SS.
set clock_slew_limit 57.0
set buffer_steps {BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
proc buffer_step {inst} {
    global buffer_steps
    return [lsearch -exact $buffer_steps [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {}]]
}
proc clock_slew_misses {} {
    global block clock_slew_limit
    set misses {}
    foreach inst [$block getInsts] {
        if {[buffer_step $inst] < 0} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set slew [get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
            if {[string is double -strict $slew] && $slew > $clock_slew_limit} {
                lappend misses [list $inst [$iterm getInst] $slew]
            }
        }
    }
    return $misses
}

if {[worst_slack_ps slow max] >= $setup_margin && $hold_slack >= $hold_margin && ![llength [clock_slew_misses]]} {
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
# Clock-path slew
# ----------------------------------------------------------------------------
set clock_misses [clock_slew_misses]
puts "eco: [llength $clock_misses] clock pins over $clock_slew_limit ps"
set changed_clock {}
foreach entry $clock_misses {
    lassign $entry driver load slew
    set step [buffer_step $driver]
    if {$step < [llength $buffer_steps] - 1} {
        if {$driver in $changed_clock} continue
        set stronger [regsub {^BUFx\w+?(_ASAP7)} [[$driver getMaster] getName] "[lindex $buffer_steps [expr {$step + 1}]]\\1"]
        puts [format "eco: %s at %.1f ps, %s to %s" [$load getName] $slew [$driver getName] $stronger]
        $driver swapMaster [[ord::get_db] findMaster $stronger]
        lappend changed_clock $driver
        continue
    }
    set driver_net [[$driver findITerm Y] getNet]
    foreach iterm [$load getITerms] {
        if {[$iterm getNet] eq $driver_net && [$iterm isInputSignal]} { set pin $iterm }
    }
    lassign [$driver getLocation] driver_x driver_y
    lassign [$load getLocation] load_x load_y
    set location [list [expr {($driver_x + $load_x) / 2.0 / $dbu}] [expr {($driver_y + $load_y) / 2.0 / $dbu}]]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [list "[$load getName]/[[$pin getMTerm] getName]"] \
        -location $location -buffer_name clkbuf_slew -net_name clknet_slew
    set slew_net [$pin getNet]
    $slew_net setSigType CLOCK
    foreach iterm [$slew_net getITerms] {
        if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
    }
    puts [format "eco: %s at %.1f ps, %s buffered at (%.2f, %.2f)" [$load getName] $slew [$buffer getName] {*}$location]
}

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

# ----------------------------------------------------------------------------
# Clock-path slew
# ----------------------------------------------------------------------------
puts "eco: [llength [clock_slew_misses]] clock pins over $clock_slew_limit ps after the repair"
report_design_area
file delete $stage.spef
