set platform $::env(PLATFORM_DIR)
set abstract $::env(TILE_ABSTRACT_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $abstract/ntd_tile.lef
read_def $::env(LAYOUT_DEF)

# CORRIDOR PICTURE
# Signal and clock wires on M2 to M7 over the strip's north edge under
# tile c0 r0, from the weight gap to the c0 to c1 channel.
save_image -area {30 36 112 62} -resolution 0.05 \
    -display_option {Layers/M1 false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    $::env(LAYOUT_IMAGE)
