# ============================================================================
# cell_models.tcl : functional cell models from the kit's Liberty
# ============================================================================

# Run as yosys -c, with MODELS_OUT naming the Verilog file to write. Every
# threshold flavor is read, so a netlist with any mix elaborates. The clock
# gates' state tables are not read, and their models are written by hand.
yosys -import

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
    read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
    foreach group {AO OA SIMPLE} {
        read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_211120.lib.gz
    }
    read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
}

opt_clean
write_verilog -noattr $::env(MODELS_OUT)
