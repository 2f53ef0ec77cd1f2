set results $::env(RESULTS_DIR)
read_db $results/2_floorplan.odb
set corners {ss ff}
source [file join [file dirname [info script]] libraries.tcl]
read_sdc constraints/ntd_top_func.sdc
source $platform/setRC.tcl
# Settings of the router's own, kept in the database for later stages.
if {[info exists ::env(TOOL_SETTINGS)]} {
    source $::env(TOOL_SETTINGS)
}
set block [ord::get_db_block]

# TILE HOPS
# A net from one tile's output pin to the input pin of its neighbour in
# the same column crosses the channel as one straight M5 wire, so no step
# may buffer or resize it. Scan links between columns are left to repair.
set hops 0
foreach net [$block getNets] {
    set columns {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ne "ntd_tile"} {
            set columns {}
            break
        }
        lappend columns [lindex [$inst getLocation] 0]
    }
    if {[llength $columns] == 2 && [lindex $columns 0] == [lindex $columns 1] && ![llength [$net getBTerms]]} {
        $net setDoNotTouch 1
        incr hops
    }
}
puts "tile hop nets kept as they are: $hops"

# GLOBAL PLACEMENT
# The strip is planned at 60%, and the channels take only port buffers,
# repeaters and the column bases' registers.
global_placement -timing_driven -density 0.65

# SCAN CHAINS
source [file join [file dirname [info script]] scan_stitch.tcl]

# PORT BUFFERS
estimate_parasitics -placement
buffer_ports -inputs -buffer_cell BUFx4_ASAP7_75t_R
buffer_ports -outputs -buffer_cell BUFx4_ASAP7_75t_R

# REPAIR
# Both modes hold scan_en by case analysis, so repair would see no slew on
# it. The case is lifted while repairing, so that its load of every scan
# flop and tile gets a buffer tree.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup

# DETAILED PLACEMENT
# Legalizing moves cells on tight paths, so setup is repaired once more
# on the legal placement and the few cells that this moves are legalized
# again.
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement

# REPORTS
estimate_parasitics -placement
set stage 3_place
source [file join [file dirname [info script]] reports.tcl]

# SAVE
write_db $results/3_place.odb
write_def $results/3_place.def
