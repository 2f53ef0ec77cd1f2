set level $::env(LEVEL)
set layout $::env(LAYOUT_DIR)
set mode $::env(MODE)
set corners {ss ff}

# LAYOUT AND CELLS
if {$level eq "ntd_tile"} {
    source flow/tile/libraries.tcl
    read_db $layout/6_final.odb
} else {
    read_db $layout/6_final.odb
    source flow/top/libraries.tcl
}

# CONSTRAINTS
# Read as the final timing reads them, so that the port delays name the
# register whose clock arrival they count from.
read_spef $layout/6_final.spef
set ::clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc
read_spef $layout/6_final.spef
write_sdc -digits 6 $::env(SDC_VIEW)
