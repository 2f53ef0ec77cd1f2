set results $::env(RESULTS_DIR)
read_db $results/5_eco.odb
set corners {ss ff}
source [file join [file dirname [info script]] libraries.tcl]

# FILL ACROSS THE KEEP-OUTS
# Placement kept cells from under the grid's M5 straps in the band under
# the tiles, and fill left those sites empty, so 1,113 n-wells there
# reached no tap. The keep-outs go now, and filler cells close the rows.
# Fillers carry no metal but the rails.
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
    if {[[$blockage getBBox] dx] < [ord::microns_to_dbu 1.0]} {
        odb::dbBlockage_destroy $blockage
        incr removed
    }
}
puts "keep-outs taken out before fill: $removed"
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# SAVE
# The routed database is the final one. Its parasitics are extracted from
# the DEF by the make include, with the extractor that sign-off runs.
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
