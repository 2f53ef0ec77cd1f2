# TIMING CORNERS
# The stage sets corners, for example {ss ff}: setup is timed at SS and
# hold at FF. The SRAMs have one typical view, read at every corner.
set platform $::env(PLATFORM_DIR)
set abstract $::env(TILE_ABSTRACT_DIR)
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
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
    read_liberty -corner $corner $platform/lib/NLDM/fakeram7_64x256.lib
    read_liberty -corner $corner $abstract/ntd_tile_$corner.lib
}

# CELLS OUT OF USE
# The kit's smallest drive strengths crowd the pins, and new clock gates
# are not wanted.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG*}
