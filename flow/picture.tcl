# ============================================================================
# picture.tcl : layout picture from a DEF
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
    read_lef $platform_dir/lef/$sram.lef
}
read_def $::env(PICTURE_DEF)

# Supply straps would hide the cells, so the picture shows cells, macros,
# blockages and pins only.
save_image -width 1600 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)
