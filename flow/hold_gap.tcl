# ============================================================================
# hold_gap.tcl : hold slack by endpoint under one parasitic reading
# ============================================================================

# FLOW_INPUT is the database and HOLD_CORNER the one corner loaded, since
# two corners in one session can mix their clock latencies. HOLD_READING
# is placement, global_route, extraction, router_extraction or spef (the
# file in HOLD_SPEF).
set flow_dir [file dirname [info script]]
set reading $::env(HOLD_READING)
set flow_corners [list $::env(HOLD_CORNER)]
set ::clock_tree_built 1
source $flow_dir/setup.tcl

set output $::env(HOLD_OUTPUT)
set start [clock seconds]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
switch $reading {
    placement {
        estimate_parasitics -placement
    }
    global_route {
        # Same layer adjustments as the routing stage. The routes stay in
        # this session, and the database is never written.
        set_global_routing_layer_adjustment M2-M5 0.25
        set_global_routing_layer_adjustment M6-M7 0.15
        global_route -allow_congestion
        estimate_parasitics -global_routing
    }
    extraction {
        # The routed stages' reading since release 1.4
        set spef [file rootname $output].spef
        read_signoff_extraction $spef
        file delete $spef
    }
    router_extraction {
        # The routed stages' reading up to release 1.3
        set spef [file rootname $output].spef
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef $spef
        read_spef $spef
        file delete $spef
    }
    spef {
        read_spef $::env(HOLD_SPEF)
    }
    default {
        error "hold gap: no reading named $reading"
    }
}

# Port budgets count from the register nearest the mean clock arrival,
# which is chosen when the constraints are read, so they are read again on
# the wires of this reading.
read_sdc $::env(SDC_FUNC)

# ----------------------------------------------------------------------------
# Worst hold path of every endpoint
# ----------------------------------------------------------------------------
# The timer gives seconds.
proc picoseconds {value} {
    format %.2f [expr {$value * 1e12}]
}

set file [open $output.tmp w]
puts $file [join {pin master slack_ps arrival_ps required_ps capture_latency_ps startpoint} \t]
set count 0
foreach end [sta::find_timing_paths -path_delay min -group_path_count 100000000] {
    set pin [$end pin]
    if {[$pin is_top_level_port]} {
        set master port
    } else {
        set master [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName]
    }
    puts $file [join [list [get_full_name $pin] $master \
        [picoseconds [$end slack]] \
        [picoseconds [$end data_arrival_time]] \
        [picoseconds [$end data_required_time]] \
        [picoseconds [$end target_clk_delay]] \
        [get_full_name [get_property $end startpoint]]] \t]
    incr count
}
close $file
if {$count == 0} {
    error "hold gap: no hold endpoint"
}
file rename -force $output.tmp $output

puts [format "hold gap: %s %s, %d endpoints, worst %s ps, %d s" $reading $::env(HOLD_CORNER) \
    $count [picoseconds [sta::worst_slack_cmd min]] [expr {[clock seconds] - $start}]]
