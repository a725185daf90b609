# ============================================================================
# kangra_hds_shift.sdc : scan shift mode constraints
# ============================================================================

set core_period 10000
set host_period 10000

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name host_clk -period $host_period [get_ports host_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift holds scan enable high and bypasses the reset synchronizers, so every
# flop shifts and the resets follow their ports.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] kangra_hds_common.sdc]
