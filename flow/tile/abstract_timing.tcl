set corner [string tolower $::env(CORNER)]
set corners [list $corner]
source [file join [file dirname [info script]] libraries.tcl]
set results $::env(RESULTS_DIR)
read_db $results/3_place.odb
read_sdc $results/abstract/sdc/ntd_tile_func.sdc
source $platform/setRC.tcl

# TIMING VIEW
estimate_parasitics -placement
write_timing_model -corner $corner -library_name ntd_tile_$corner $results/abstract/ntd_tile_$corner.lib
