# ============================================================================
# change_margin.tcl : setup margin where the late change lands
# ============================================================================
# The late change adds gates on the paths below, so the repairing stages
# keep the delay that those gates added on revision_1 against route_5 as
# extra setup margin. The sign-off constraints do not change, so this file
# is read only by the placement, clock tree, routing and repair stages.

# ----------------------------------------------------------------------------
# Margin as a shorter path delay
# ----------------------------------------------------------------------------
# A path delay of one clock period times a path exactly as its clock check
# does (uncertainty, clock latencies and input delays included), so the
# period less the margin takes the margin off those paths alone. Each
# pattern must match, and each constraint must reach a path. A later read of
# the constraints keeps these path delays. The stages' own slack reports
# include the margin, and the final stage's reports do not.
proc change_margin_objects {kind patterns} {
    set objects {}
    foreach pattern $patterns {
        set found [get_$kind -quiet $pattern]
        if {![llength $found]} {
            error "change margin: no $kind match $pattern"
        }
        lappend objects {*}$found
    }
    return $objects
}

proc set_change_margin {class margin args} {
    set period [get_property [get_clocks core_clk] period]
    set paths {}
    foreach {option kind patterns} $args {
        lappend paths $option [change_margin_objects $kind $patterns]
    }
    set_max_delay [expr {$period - $margin}] {*}$paths
    if {![llength [find_timing_paths {*}$paths -group_path_count 1]]} {
        error "change margin: no path for $class"
    }
    puts [format "change margin: %-14s %3d ps" $class $margin]
}

# ----------------------------------------------------------------------------
# Tracker message search
# ----------------------------------------------------------------------------
# The late change alters the next state of the eight group terms of the
# poison's condition. On revision_2 those paths kept 276.8 ps of slack with
# the change in place, so they take no margin.

# ----------------------------------------------------------------------------
# Egress output register
# ----------------------------------------------------------------------------
set output_valid_pins {
    u_egress.u_output.output_valid$*/D
    u_egress.u_output.output_desc_valid$*/D
    u_egress.u_output.output_data_valid$*/D
}

# ntf_ready paths
set_change_margin ntf_ready 29 \
    -from ports {ntf_ready} \
    -to   pins  $output_valid_pins

# Kill window compare
# The compare meets each flag's next state in its last gate, so every path
# to the three flags takes the margin.
set_change_margin kill 29 \
    -to   pins  $output_valid_pins

# ----------------------------------------------------------------------------
# Credit and slot returns
# ----------------------------------------------------------------------------
# Credit return
set_change_margin credit_return 58 \
    -to   pins  {u_egress.credit_return*/D}

# Credit flags
set_change_margin credit_hold 31 \
    -to   pins  {u_egress.credit_ok*/D}

# Slot release
set_change_margin slot_return 46 \
    -to   pins  {u_egress.release_landed$*/D}

# ----------------------------------------------------------------------------
# Page-0 guard of revision 1.3
# ----------------------------------------------------------------------------
# The guard is made in metal from spare cells, so the base must leave room
# for it. Its zero flags compare the FIFO head's page ID at the end of the
# post register's read mux, and on the first 1.4 base that compare, 127 ps
# of spare gates, read -28.5 ps where the mux kept +96 ps. Its gate on post
# valid took 111 ps from the paths into the pools, which kept +99 ps.
# Placement takes neither margin: with them its timing-driven spreading
# put 10 tracks of overflow over the macros and 10 elsewhere.
if {![info exists placement_stage]} {
    set_change_margin guard_head 135 \
        -to   pins  {u_host_link.post_page[*]$*/D}

    set_change_margin guard_pools 125 \
        -from pins  {u_host_link.post_valid$*/CLK}
}
