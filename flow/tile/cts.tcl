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

# CLOCK GATES
# The RTL instantiates each clock gate as the kit's smallest, ICGx1 in
# RVT. A gate stands at the head of its branch, so its delay, and the
# levels that the tree builder adds below a weak driver, count in the
# insertion of every register that it feeds, and the builder then delays
# the free branches to match. A gate that feeds more registers than one
# leaf cluster of the tree (20 sinks, the builder's default) drives a
# subtree and is taken as ICGx4 in SLVT: the strongest single-output gate
# of the kit, whose clock pin is still light enough for the tree's level
# above it. The tile's twelve gates feed 192 to 768 registers each, so all
# twelve are swapped. Synthesis keeps the gates untouched, which is lifted
# only for the swap and set again, so that no later repair resizes them.
# With ICGx1 the tile's registers were clocked 197.0 to 246.5 ps after the
# clock pin at SS (tile-record-2); with ICGx4 in SLVT 138.0 to 181.5 ps, and
# the hold buffers fell from 2,508 to 1,435 (tile-record-3, a trial build).
set block [ord::get_db_block]
set strong_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set gate_cluster 20
set swapped 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [[$inst getMaster] getName] eq [$strong_gate getName]} {
        continue
    }
    set output [[$inst findITerm GCLK] getNet]
    set sinks [expr {$output eq "NULL" ? 0 : [llength [$output getITerms]] - 1}]
    if {$sinks > $gate_cluster} {
        $inst setDoNotTouch 0
        $inst swapMaster $strong_gate
        $inst setDoNotTouch 1
        incr swapped
    }
    puts [format "clock gate %s: %d sinks, %s" [$inst getName] $sinks [[$inst getMaster] getName]]
}
puts "clock gates swapped to [$strong_gate getName]: $swapped"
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
