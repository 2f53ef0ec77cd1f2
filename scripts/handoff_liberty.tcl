set level $::env(LEVEL)
set layout $::env(LAYOUT_DIR)
set corner [string tolower $::env(CORNER)]
set corners [list $corner]

# LAYOUT AND CELLS
# The tile's library script reads the technology, which the top finds in
# its database.
if {$level eq "ntd_tile"} {
    source flow/tile/libraries.tcl
    read_db $layout/6_final.odb
} else {
    read_db $layout/6_final.odb
    source flow/top/libraries.tcl
}

# CONSTRAINTS
# The view's constraints have no drivers, derates or case analysis. A
# driver would count into every arc, the chip derates the view itself,
# and scan_en held at 0 would leave that port without arcs.
read_spef $layout/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $layout/6_final.spef

# TIMING VIEW
write_timing_model -corner $corner -library_name ${level}_$corner $::env(LIBERTY)
