# Taps every 25 um keep each cell within the kit's 30 um of one. Row ends
# take the same cell as end caps.
tapcell \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -distance 25
