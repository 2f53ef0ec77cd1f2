set mode [string tolower $::env(MODE)]
set corners {ss ff}
source [file join [file dirname [info script]] libraries.tcl]
set results $::env(RESULTS_DIR)
read_db $results/6_final.odb

# TIMING
# The parasitics are read before the constraints, so that the port delays
# count from the extracted clock arrival, and again after them, since a
# load set later is timed wrongly until then.
read_spef $results/6_final.spef
set ::clock_tree_built 1
read_sdc constraints/ntd_tile_${mode}.sdc
read_spef $results/6_final.spef

# REPORTS
set stage 6_final_$mode
source [file join [file dirname [info script]] reports.tcl]
