set corner [string tolower $::env(CORNER)]
set corners [list $corner]
source [file join [file dirname [info script]] libraries.tcl]
set results $::env(RESULTS_DIR)
read_db $results/6_final.odb
read_spef $results/6_final.spef
set ::clock_tree_built 1
read_sdc $results/abstract/sdc/ntd_tile_func.sdc
read_spef $results/6_final.spef

# TIMING VIEW
write_timing_model -corner $corner -library_name ntd_tile_$corner $results/abstract/ntd_tile_$corner.lib
