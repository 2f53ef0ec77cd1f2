# TECHNOLOGY AND CELLS
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# TIMING CORNERS
# The stage sets corners, for example {ss ff}: setup is timed at SS and
# hold at FF.
define_corners {*}$corners
foreach corner $corners {
    set process [string toupper $corner]
    foreach vt {RVT LVT SLVT} {
        set nldm $platform/lib/NLDM
        read_liberty -corner $corner $nldm/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
        read_liberty -corner $corner $nldm/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
        read_liberty -corner $corner $nldm/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $nldm/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $nldm/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    }
}

# CELL USE
# The same cells are barred as in synthesis, so that repair keeps to flops
# with a scan twin and to cells that route well.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DHL* DLL* ICG*}
