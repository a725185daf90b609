# ============================================================================
# kangra_hds_func.sdc : functional mode constraints
# ============================================================================

set core_period 709
set host_period 1000

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name host_clk -period $host_period [get_ports host_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan and test controls are static in the functional mode: the scan
# multiplexers select functional data and the reset synchronizers are used.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] kangra_hds_common.sdc]
