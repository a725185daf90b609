# ============================================================================
# extract.tcl : parasitics of a routed DEF, as sign-off extracts
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir      $platform_dir/lef
set vt_list      [expr {[info exists ::env(FLOW_VT)] ? $::env(FLOW_VT) : "LVT"}]

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $vt_list {
    read_lef $lef_dir/asap7sc7p5t_28_[dict get {LVT L SLVT SL RVT R} $vt]_1x_220121a.lef
}
foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
    read_lef $lef_dir/$sram.lef
}
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cuts no resistance. Each cut layer takes the
# kit's value from setRC.tcl, in ohms, as at sign-off.
set file [open $platform_dir/setRC.tcl]
set cuts [regexp -all -inline {set_layer_rc\s+-via\s+(\w+)\s+-resistance\s+(\S+)} [read $file]]
close $file
if {![llength $cuts]} { error "extract: no cut resistance in $platform_dir/setRC.tcl" }
foreach {- layer kohms} $cuts {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohms * 1000}]
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
