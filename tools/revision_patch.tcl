# ============================================================================
# revision_patch.tcl : synthesis of the gate-level revision patch
# ============================================================================

set patch_sources [split $::env(PATCH_SOURCES)]
set patch_netlist $::env(PATCH_NETLIST)
set lib_dir       $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count 1

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# LVT cells only, with the same barred cells as the frozen synthesis. The
# flops come out as DFFHQNx1, and the layout stage swaps them for scan flops.
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz

set_dont_use {
    DFFHQx4_ASAP7_75t_*  DFFLQ*_ASAP7_75t_*  SDF*_ASAP7_75t_*
    DHL*_ASAP7_75t_*     DLL*_ASAP7_75t_*    ICG*_ASAP7_75t_*
    *x1p*_ASAP7_75t_*    *xp*_ASAP7_75t_*    DFFASRHQNx1_ASAP7_75t_*
    DFFHQNx2_ASAP7_75t_* DFFHQNx3_ASAP7_75t_* DFFHQNV*  DFFHQNH2V*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_rtl -top kangra_revision_patch $patch_sources
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The patch is sized by the layout stage, so it is built for area.
synthesize -effort medium -goal area

report_cell_usage
write_netlist -flat $patch_netlist
