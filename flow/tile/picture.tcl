set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $::env(RESULTS_DIR)/3_place.def

# PLACEMENT PICTURE
# Cells, M5 straps and pins; rails and M6 straps would hide the cells.
save_image -resolution 0.15 \
    -display_option {Layers/M1 false} \
    -display_option {Layers/M2 false} \
    -display_option {Layers/M6 false} \
    $::env(RESULTS_DIR)/tile_place.png
