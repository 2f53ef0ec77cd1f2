set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $::env(TILE_ABSTRACT_DIR)/ntd_tile.lef
read_def $::env(LAYOUT_DEF)

# VIA RESISTANCE
# The technology LEF gives the cut layers no resistance, and the extractor
# then takes every via as a short. The platform's RC settings give each
# via's resistance in kilohms, which is set on its cut layer in ohms, as
# sign-off sets it. Without it the clock reached the top's registers
# 13.8 ps earlier at FF than in sign-off's timing (timer-gap-2).
set rc [open $platform/setRC.tcl]
set vias 0
foreach line [split [read $rc] \n] {
    if {[regexp {^set_layer_rc -via (V[0-9]+) -resistance ([0-9.Ee+-]+)} $line -> cut kilohms]} {
        [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
        incr vias
    }
}
close $rc
if {$vias == 0} {
    error "extract: no via resistance in $platform/setRC.tcl"
}

# EXTRACTION
# The kit's rules hold one model, so the one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(LAYOUT_SPEF)
