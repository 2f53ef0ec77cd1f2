set mode [string tolower $::env(MODE)]
set results $::env(RESULTS_DIR)
read_db $results/6_final.odb
set corners {ss ff}
source [file join [file dirname [info script]] libraries.tcl]

# TIMING
# The parasitics are read for each corner before the constraints, so that
# the port delays count from the extracted clock arrival, and again after
# them, since a load set later is timed wrongly until then.
foreach corner $corners {
    read_spef -corner $corner $results/6_final.spef
}
set ::clock_tree_built 1
read_sdc constraints/ntd_top_${mode}.sdc
foreach corner $corners {
    read_spef -corner $corner $results/6_final.spef
}

# REPORTS
set stage 6_final_$mode
source [file join [file dirname [info script]] reports.tcl]
