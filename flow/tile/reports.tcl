set reports $::env(REPORTS_DIR)
file mkdir $reports
set block [ord::get_db_block]

# CELLS
# Taps, ties and fill are left out of the cell figures; utilization counts
# every instance over the core, taps included.
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cells 0
set flops 0
set slvt 0
set cell_area 0.0
set all_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set all_area [expr {$all_area + $area}]
    set name [$master getName]
    if {[regexp {^(TAPCELL|TIE|FILLER|DECAP)} $name]} continue
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^(SDF|DFF)} $name]} {
        incr flops
    }
    if {[string match *_SL $name]} {
        incr slvt
    }
}

set die [$block getDieArea]
set summary [open $reports/${stage}_summary.txt w]
puts $summary [format "die_um %.3f x %.3f" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
puts $summary [format "core_area_um2 %.1f" $core_area]
puts $summary "cells $cells"
puts $summary "flops $flops"
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * $all_area / $core_area}]]
puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]

# TIMING
# Setup is judged at SS and hold at FF.
puts $summary [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
close $summary

report_checks -path_delay max -scenes ss -group_path_count 20 -fields {fanout capacitance slew} -digits 1 > $reports/${stage}_setup.txt
report_checks -path_delay min -scenes ff -group_path_count 10 -digits 1 > $reports/${stage}_hold.txt
report_check_types -max_slew -max_capacitance -violators > $reports/${stage}_limits.txt

# PORT PATHS
# The hop budget splits each tile hop between two tiles, so the port paths
# are shown apart at both corners.
set ports $reports/${stage}_ports.txt
report_checks -path_delay max -scenes ss -from [all_inputs -no_clocks] -format end -group_path_count 5 > $ports
report_checks -path_delay max -scenes ss -to [all_outputs] -format end -group_path_count 5 >> $ports
report_checks -path_delay min -scenes ff -from [all_inputs -no_clocks] -format end -group_path_count 5 >> $ports
report_checks -path_delay min -scenes ff -to [all_outputs] -format end -group_path_count 5 >> $ports
