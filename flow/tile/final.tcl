set corners {ss ff}
source [file join [file dirname [info script]] libraries.tcl]
set results $::env(RESULTS_DIR)
read_db $results/5_eco.odb

# SAVE
# The routed database is the final one. Database, DEF and netlist are
# written before extraction, which would drop the router's patches.
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v

# EXTRACTION
# The kit's extraction rules hold a single model, so one SPEF serves the
# slow, typical and fast corners alike.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
