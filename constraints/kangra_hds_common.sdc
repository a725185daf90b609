# ============================================================================
# kangra_hds_common.sdc : margins, boundary and exceptions for both modes
# ============================================================================

# ----------------------------------------------------------------------------
# Clock margins
# ----------------------------------------------------------------------------
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Register clock pins may see at most 60 ps of slew at the typical corner.
# The limit is set on every clock path and at every corner, so the tree is
# built to it at the slow corner.
set_max_transition 60 -clock_path [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Boundary
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAM views are typical only, so their delays carry twice the margin
# of the standard cells.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------------
# Port budgets, from the mean clock arrival at the port registers
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set host_outside [at_mean_arrival host_clk]

proc port_budget {outside pattern budget} {
    set inputs [get_ports -quiet -filter "direction == input" $pattern]
    set outputs [get_ports -quiet -filter "direction == output" $pattern]
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $budget $inputs
        set_input_delay {*}$outside -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $budget $outputs
        set_output_delay {*}$outside -min 0 $outputs
    }
}

# MAC stream
port_budget $core_outside mac_rx_* 250

# AXI4 write master
port_budget $core_outside axi_* 320

# Notification egress and credits
port_budget $core_outside ntf_* 360

# Host link
port_budget $host_outside hlink_* 450

# Scan ports
# The last chain holds the host_clk flops and the other chains core_clk
# flops. The ports have no budget of their own and take a fifth of the period.
set core_scan {}
for {set chain 0} {$chain < 31} {incr chain} {
    lappend core_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
port_budget $core_outside $core_scan [expr {0.2 * $core_period}]
port_budget $host_outside {scan_in[31] scan_out[31]} [expr {0.2 * $host_period}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$host_outside 0 [get_ports host_rst_n]

# The reset ports are asynchronous and enter only the reset synchronizers,
# or in shift their bypass. They are bounded to one core period and carry no
# removal check, because the synchronizer retimes the release.
set reset_ports [get_ports {core_rst_n host_rst_n}]
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# ----------------------------------------------------------------------------
# Crossings between host_clk and core_clk
# ----------------------------------------------------------------------------
# The host link FIFO crosses with Gray pointers and two-flop synchronizers.
# Each direction is bounded to the shorter period, so pointer bits arrive
# within one cycle of each other and a FIFO word settles before the pointer
# that releases it. Hold is left to the synchronizers.
set crossing_bound [expr {min($core_period, $host_period)}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks core_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks host_clk]
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks host_clk]
