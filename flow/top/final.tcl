set results $::env(RESULTS_DIR)
read_db $results/5_route.odb
set corners {ss ff}
source [file join [file dirname [info script]] libraries.tcl]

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
