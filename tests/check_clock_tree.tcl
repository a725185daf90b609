#!/usr/bin/env tclsh
# ============================================================================
# check_clock_tree.tcl : clock latency, skew and slew on the final layout
# ============================================================================

set modes   {func shift}
set corners {slow typical fast}

# A run may be narrowed to some modes or corners, as for a test case.
if {[info exists ::env(CHECK_MODES)]} { set modes $::env(CHECK_MODES) }
if {[info exists ::env(CHECK_CORNERS)]} { set corners $::env(CHECK_CORNERS) }

# Under a plain tclsh the script starts openroad once for each mode and
# corner, so that each session holds one corner's libraries, and then sums
# up. A session that ends without its closing line crashed.
if {[info commands ord::get_db] eq ""} {
    if {[llength $argv] != 2} {
        puts stderr "usage: check_clock_tree.tcl LAYOUT.def PARASITICS.spef"
        exit 2
    }
    lassign [lmap file $argv { file normalize $file }] ::env(CHECK_DEF) ::env(CHECK_SPEF)
    foreach file $argv {
        if {![file readable $file]} {
            puts "FAIL clock tree: cannot read $file"
            exit 1
        }
    }
    # At most CHECK_JOBS sessions run at once, because each holds the whole
    # layout and its parasitics.
    set jobs [expr {[info exists ::env(CHECK_JOBS)] ? $::env(CHECK_JOBS) : 2}]
    set waiting {}
    foreach mode $modes {
        foreach corner $corners {
            lappend waiting [list $mode $corner]
        }
    }
    set running {}
    set failures 0
    while {[llength $waiting] || [llength $running]} {
        while {[llength $waiting] && [llength $running] < $jobs} {
            set waiting [lassign $waiting next]
            lassign $next ::env(CHECK_MODE) ::env(CHECK_CORNER)
            close [file tempfile log]
            set pipe [open "|openroad -no_init -no_splash -exit [info script] >& $log" w]
            lappend running [list {*}$next $pipe $log]
        }
        set running [lassign $running session]
        lassign $session mode corner pipe log
        catch {close $pipe}
        set file [open $log]
        set output [read $file]
        close $file
        file delete $log
        foreach line [split $output \n] {
            if {[regexp {^(ok|FAIL|    ) } $line]} { puts $line }
        }
        if {![regexp {session: (\d+) failed} $output -> failed]} {
            puts "FAIL $mode $corner: the session ended early"
            puts [join [lrange [split [string trim $output] \n] end-5 end] \n]
            set failed 1
        }
        if {$failed} { incr failures }
    }
    set total [expr {[llength $modes] * [llength $corners]}]
    puts [expr {$failures ? "check_clock_tree: $failures of $total sessions failed" : "check_clock_tree: all $total sessions passed"}]
    exit [expr {$failures ? 1 : 0}]
}

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set project_dir [file dirname [file dirname [file normalize [info script]]]]

# ----------------------------------------------------------------------------
# Layout, libraries and parasitics of one corner
# ----------------------------------------------------------------------------
# The SRAM views are typical only and serve every corner.
set process [dict get {slow SS typical TT fast FF} $corner]
foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    foreach group {AO OA SIMPLE} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_211120.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
}
set srams {fakeram_256x128 fakeram_256x64 fakeram7_256x32}
foreach sram $srams {
    read_liberty $lib_dir/$sram.lib
}
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach sram $srams {
    read_lef $platform_dir/lef/$sram.lef
}
read_def $::env(CHECK_DEF)

# The constraints are read as the sign-off reads them, with the tree built.
# A clock-path limit on slew, if they set one, is noted on the way.
set slew_limit ""
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        foreach word $args {
            if {[string is double -strict $word]} { set ::slew_limit $word }
        }
    }
    sdc_set_max_transition {*}$args
}
set ::clock_tree_built 1
cd $project_dir
read_sdc constraints/kangra_hds_$mode.sdc
rename set_max_transition {}
rename sdc_set_max_transition set_max_transition

read_spef $::env(CHECK_SPEF)

# ----------------------------------------------------------------------------
# Tree pins
# ----------------------------------------------------------------------------
# From each clock port the tree is followed through buffers, inverters,
# clock gates and any other combinational cell, such as a gate or a mux.
# Every pin on the way is a tree pin, and the clock pins of registers,
# latches and SRAMs are its sinks.
set block [ord::get_db_block]
set sequential {^(DFF|SDF|DHL|DLL|ASYNC)}
set failures 0

foreach clock [all_clocks] {
    set name [get_name $clock]
    set port [$block findBTerm [get_name [lindex [get_property $clock sources] 0]]]
    set nets [list [$port getNet]]
    set seen_nets [dict create]
    set tree_pins {}
    set sinks {}
    set cells 0
    set other_cells {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen_nets [$net getName]]} continue
        dict set seen_nets [$net getName] 1
        foreach term [$net getITerms] {
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            lappend tree_pins "[$inst getName]/[[$term getMTerm] getName]"
            if {[$term isOutputSignal]} continue
            if {[[$inst getMaster] isBlock] || [regexp $sequential $master]} {
                lappend sinks [list "[$inst getName]/[[$term getMTerm] getName]" [[$inst getMaster] isBlock]]
                continue
            }
            incr cells
            if {![regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} { lappend other_cells [$inst getName] }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }

    # Latency is the late arrival of the rising edge at each sink, and skew
    # the spread of those arrivals, derates included. The SRAMs are also
    # shown apart, since they hang on the register tree.
    set arrivals {}
    set sram_arrivals {}
    set unclocked 0
    foreach entry $sinks {
        lassign $entry sink macro
        set arrival [get_property [sta::find_pin $sink] arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            incr unclocked
            continue
        }
        lappend arrivals [list $arrival $sink]
        if {$macro} { lappend sram_arrivals $arrival }
    }
    set arrivals [lsort -real -index 0 $arrivals]
    set earliest [lindex $arrivals 0]
    set latest [lindex $arrivals end]

    set worst {0 none}
    set over {}
    set unmeasured 0
    foreach pin $tree_pins {
        set slew [get_property [sta::find_pin $pin] slew_max]
        if {![string is double -strict $slew] || $slew <= 0} {
            incr unmeasured
            continue
        }
        if {$slew > [lindex $worst 0]} { set worst [list $slew $pin] }
        if {$slew_limit ne "" && $slew > $slew_limit} { lappend over [list $slew $pin] }
    }

    if {$earliest eq ""} {
        puts [format "FAIL %-5s %-7s %-8s no sink of the clock is timed" $mode $corner $name]
        incr failures
        continue
    }
    set ok [expr {![llength $over] && !$unmeasured}]
    if {!$ok} { incr failures }
    puts [format "%-4s %-5s %-7s %-8s %5d cells %6d sinks  latency %6.1f to %6.1f ps  skew %5.1f ps  slew %5.1f ps (limit %s) %s" \
        [expr {$ok ? "ok" : "FAIL"}] $mode $corner $name $cells [llength $sinks] \
        [lindex $earliest 0] [lindex $latest 0] [expr {[lindex $latest 0] - [lindex $earliest 0]}] \
        [lindex $worst 0] [expr {$slew_limit eq "" ? "none" : $slew_limit}] [lindex $worst 1]]
    if {[llength $sram_arrivals]} {
        set sram_arrivals [lsort -real $sram_arrivals]
        puts [format "     %-5s %-7s %-8s %d SRAM clock pins, latency %6.1f to %6.1f ps" $mode $corner $name \
            [llength $sram_arrivals] [lindex $sram_arrivals 0] [lindex $sram_arrivals end]]
    }

    if {[llength $other_cells]} {
        puts [format "     %-5s %-7s %-8s %d gates or muxes in the tree, such as %s" $mode $corner $name \
            [llength $other_cells] [lindex $other_cells 0]]
    }

    # With scan_en held high the timer passes no edge through a clock gate,
    # so the registers behind gates carry no clock in shift. Their slews
    # are still read.
    if {$unclocked} {
        puts [format "     %-5s %-7s %-8s %d sinks carry no clock in this mode" $mode $corner $name $unclocked]
    }
    if {$unmeasured} {
        puts [format "     %-5s %-7s %-8s %d tree pins have no slew" $mode $corner $name $unmeasured]
    }
    foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 4] {
        puts [format "     %-5s %-7s %-8s slew %5.1f ps over the limit at %s" $mode $corner $name {*}$entry]
    }
    if {[llength $over] > 5} {
        puts [format "     %-5s %-7s %-8s %d pins over the limit in all" $mode $corner $name [llength $over]]
    }
}

puts "session: $failures failed"
