set reports $::env(REPORTS_DIR)
file mkdir $reports
set block [ord::get_db_block]

# CELLS
# Taps, ties and fill are left out of the cell figures; utilization counts
# every instance but fill over the core, taps included.
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cells 0
set flops 0
set slvt 0
set hold_cells 0
set hold_area 0.0
set cell_area 0.0
set all_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set name [$master getName]
    if {[string match FILLER* $name]} continue
    set all_area [expr {$all_area + $area}]
    if {[regexp {^(TAPCELL|TIE|FILLER|DECAP)} $name]} continue
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^(SDF|DFF)} $name]} {
        incr flops
    }
    if {[string match *_SL $name]} {
        incr slvt
    }
    if {[string match hold* [$inst getName]]} {
        incr hold_cells
        set hold_area [expr {$hold_area + $area}]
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
puts $summary "hold_cells $hold_cells"
puts $summary [format "hold_area_pct %.2f" [expr {100.0 * $hold_area / $cell_area}]]

# TIMING
# Setup is judged at SS and hold at FF.
puts $summary [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [sta::worst_slack -min]]

# CLOCK TREE
# Earliest and latest arrival at the register clock pins, derates
# included, at each corner.
if {[info exists ::clock_tree_built]} {
    set clock_report [open $reports/${stage}_clock.txt w]
    foreach corner $corners {
        with_output_to_variable latency {report_clock_latency -scenes $corner -digits 1}
        puts $clock_report $latency
        if {![regexp {([-\d.]+)\s+([-\d.]+) latency\s+([-\d.]+) skew} $latency -> early late skew]} {
            error "reports: no clock latency at $corner"
        }
        puts $summary "clock_latency_${corner}_ps $early $late"
        puts $summary "clock_skew_${corner}_ps $skew"
    }
    close $clock_report
}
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
