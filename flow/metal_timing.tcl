# ============================================================================
# metal_timing.tcl : arrival and slack of the FIFO head nets
# ============================================================================

set flow_dir [file dirname [info script]]
set ::clock_tree_built 1
source $flow_dir/setup.tcl

read_spef $::env(METAL_SPEF)
read_sdc $::env(SDC_FUNC)

set input [open $::env(METAL_LITERALS)]
set output [open $::env(METAL_ARRIVAL) w]
foreach line [split [string trim [read $input]] \n] {
    lassign $line net pin
    set arrival [get_property [get_pins $pin] arrival_max]
    set slack [get_property [get_pins $pin] slack_max]
    if {![string is double -strict $arrival] || ![string is double -strict $slack]} {
        error "metal timing: no arrival or slack at $pin"
    }
    puts $output "$net $arrival $slack"
}
close $input
close $output
