set corner [string tolower $::env(CORNER)]
set results $::env(RESULTS_DIR)
read_db $results/6_final.odb
set corners [list $corner]
source [file join [file dirname [info script]] libraries.tcl]
read_spef $results/6_final.spef
set ::clock_tree_built 1
read_sdc $results/abstract/sdc/ntd_top_func.sdc
read_spef $results/6_final.spef

# TIMING VIEW
write_timing_model -corner $corner -library_name ntd_top_$corner $results/abstract/ntd_top_$corner.lib
