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
# The routed database is the final one. Database, DEF and netlist are
# written before extraction, which would drop the router's patches.
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v

# EXTRACTION
# The kit's extraction rules hold a single model, so one SPEF serves the
# slow, typical and fast corners alike. The platform gives M8 and M9,
# which carry only the supply grid, no resistance, and power analysis
# stops on that; they take the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4E-03
set_layer_rc -layer M9 -resistance 8.9E-03
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
