# ============================================================================
# pdn.tcl : power grid from M1 rails to the M8 and M9 mesh
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The platform gives M8 and M9 no resistance. These are the extraction
# rules' values, without which the drop analysis stops.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Over the macro rows the straps take about 13% of the M5 tracks, 6% of M6
# and 11% of M7, below the 15% that leaves the buses their room. M6 is the
# only horizontal signal layer over the macros, so its straps are sparse.
# M5 straps stand 2.7 um apart per rail because they alone carry the current
# down to the rails and the SRAM supply bars. M8 and M9 carry no signals and
# form a mesh of 10.8 um per rail, so that no cell or macro is more than
# about 5 um from a strap of either layer.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 3.8   -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 3.8   -pitch 10.8 -offset 4.0

# Cut pitches keep V6 and V8 arrays at the spacing that the rule deck wants
# and the default arrays break.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------
# The SRAM supply pins are M4 bars across each macro. The M5 straps of the
# core grid cross them and drop vias onto every bar.
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram_256x64 fakeram7_256x32} \
    -halo {1.08 1.08 1.08 1.08} -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
