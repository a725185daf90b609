#!/usr/bin/env tclsh
# ============================================================================
# check_channels.tcl : no global-route overflow in a macro channel
# ============================================================================

# Under a plain tclsh the script starts again inside openroad, which reads
# the layout.
if {[info commands ord::get_db] eq ""} {
    if {[llength $argv] != 2} {
        puts stderr "usage: check_channels.tcl LAYOUT.def CONGESTION.rpt"
        exit 2
    }
    lassign $argv ::env(CHECK_DEF) ::env(CHECK_REPORT)
    set status [catch {exec openroad -no_init -no_splash -exit [info script] >@ stdout 2>@ stderr} result options]
    if {$status} {
        set code [lindex [dict get $options -errorcode] end]
        exit [expr {[string is integer -strict $code] && $code != 0 ? $code : 1}]
    }
    exit 0
}

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set flow_dir [file join [file dirname [info script]] .. flow]

# ----------------------------------------------------------------------------
# Layout and report
# ----------------------------------------------------------------------------
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
    read_lef $platform_dir/lef/$sram.lef
}
read_def $::env(CHECK_DEF)

# A missing report means that no global route ran, which is a failure, not
# a clean route.
set congestion_report $::env(CHECK_REPORT)
if {![file readable $congestion_report]} {
    puts "FAIL channels            no congestion report at $congestion_report"
    exit 1
}
close [file tempfile congestion_summary]
source $flow_dir/channels.tcl
file delete $congestion_summary

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set amount [dict get $overflow channels]
if {[llength $missing_channels]} {
    puts "FAIL channels            [llength $missing_channels] listed macro channels no longer face each other"
    foreach pair $missing_channels { puts "     $pair" }
    exit 1
}
if {$listed_count == 0} {
    puts "FAIL channels            no list of the base's macro channels (flow/macro_channels.txt)"
    exit 1
}
if {![llength $channels]} {
    puts "FAIL channels            no macro channel found in the layout"
    exit 1
}
if {$amount > 0} {
    puts "FAIL channels            $amount tracks of overflow in [dict size $by_channel] of [llength $channels] macro channels"
    dict for {box tracks} $by_channel {
        puts [format "     channel %s um: %d tracks" [lmap value $box { format %.2f [expr {$value / double($dbu)}] }] $tracks]
    }
    exit 1
}
puts "ok   channels            no overflow in [llength $channels] macro channels"
exit 0
