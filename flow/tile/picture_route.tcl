set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $::env(RESULTS_DIR)/6_final.def

# ROUTING PICTURE
# Signal and clock wires on M2 to M6 over the cells; the supply grid, M1
# and fill would cover them.
save_image -resolution 0.16 \
    -display_option {Layers/M1 false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    $::env(RESULTS_DIR)/tile_route.png
