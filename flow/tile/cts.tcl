set corners {ss ff}
source [file join [file dirname [info script]] libraries.tcl]
set results $::env(RESULTS_DIR)
read_db $results/3_scan.odb
read_sdc constraints/ntd_tile_func.sdc
source $platform/setRC.tcl

# CLOCK TREE
# The tree is estimated on M5, whose resistance is well under the
# platform's clock value. Its insertion counts against the chip's limit
# at the top, so it is built from strong buffers. CTS_ARGS carries the
# tree builder's own bounds on slew and skew, which keep the tree from
# being spent on timing.
set_wire_rc -clock -layer M5
clock_tree_synthesis \
    -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx12f_ASAP7_75t_L} \
    {*}$::env(CTS_ARGS)

# PORT BUDGETS
# The constraints are read again so that the port delays count from the
# mean arrival of the tree.
set ::clock_tree_built 1
read_sdc constraints/ntd_tile_func.sdc

# REPAIR
# scan_en is left free while repairing, so that the scan shift paths get
# their hold repair too. Hold keeps 10 ps in hand, because extraction took
# 4 ps of a 5 ps margin, and flat timing at the top reads hold inside a
# block a few picoseconds worse.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 10
set_case_analysis 0 [get_ports scan_en]

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

# SAVE
estimate_parasitics -placement
set stage 4_cts
source [file join [file dirname [info script]] reports.tcl]
write_db $results/4_cts.odb
write_def $results/4_cts.def
