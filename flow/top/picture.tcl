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

# PLACEMENT PICTURE
# Tiles, SRAMs, cells and pins; the grid would hide the cells.
save_image -resolution 0.2 \
    -display_option {Layers/M1 false} \
    -display_option {Layers/M2 false} \
    -display_option {Layers/M5 false} \
    -display_option {Layers/M6 false} \
    -display_option {Layers/M7 false} \
    -display_option {Layers/M8 false} \
    -display_option {Layers/M9 false} \
    $::env(LAYOUT_IMAGE)
