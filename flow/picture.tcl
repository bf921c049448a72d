# ==============================================================================
# picture.tcl : layout picture of a placed or routed DEF
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_128x64 fakeram7_64x28} {
    read_lef $platform/$macro.lef
}
read_def $::env(PLACED_DEF)

# Cells, macros and pins, without the supply straps
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PICTURE)
