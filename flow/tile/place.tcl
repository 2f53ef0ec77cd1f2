set corners {ss ff}
source [file join [file dirname [info script]] libraries.tcl]
set results $::env(RESULTS_DIR)
read_db $results/2_floorplan.odb
read_sdc constraints/ntd_tile_func.sdc
source $platform/setRC.tcl

# CLOCK GATES
set gates [lmap inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    $inst getName
}]
set_dont_touch [get_cells $gates]

# SCAN TIE
# The tie that holds every SI low until the chains are stitched is left
# unbuffered: repair would give each of its pins a buffer.
set_dont_touch [get_nets scan_tie]

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.72

# PORT BUFFERS
# Outputs get the buffer that the constraints take as the neighbour's
# driver.
estimate_parasitics -placement
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_R
buffer_ports -outputs -buffer_cell BUFx4_ASAP7_75t_R

# REPAIR
# scan_en is held by case analysis, and its load of every scan flop still
# needs a buffer tree, so the case is lifted while repair runs.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

# SAVE
estimate_parasitics -placement
set stage 3_place
source [file join [file dirname [info script]] reports.tcl]
write_db $results/3_place.odb
write_def $results/3_place.def
