# The stage sets stage and has timed its parasitics. Setup is read at SS,
# hold at FF.
set reports $::env(REPORTS_DIR)
set report $reports/${stage}_timing.rpt

proc heading {report title} {
    set file [open $report a]
    puts $file "\n==== $title\n"
    close $file
}

# BASE TILES
# A column's base tile takes its row bus from the strip, not from a tile.
set base_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "ntd_tile"} {
        continue
    }
    set from_tile 0
    foreach iterm [[[$inst findITerm row_in_valid] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "ntd_tile"} {
            set from_tile 1
        }
    }
    if {!$from_tile} {
        lappend base_pins {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "name =~ row_in_*"]
    }
}

# SUMMARY
set summary [open $reports/${stage}_summary.txt w]
puts $summary "setup_wns_ss_ps [format %.1f [worst_slack -corner ss -max]]"
puts $summary "setup_tns_ss_ps [format %.1f [total_negative_slack -corner ss -max]]"
puts $summary "hold_wns_ff_ps [format %.1f [worst_slack -corner ff -min]]"
puts $summary "hold_tns_ff_ps [format %.1f [total_negative_slack -corner ff -min]]"

# CELLS
# Tiles, SRAMs, taps, ties and fill are left out of the cell figures.
set cells 0
set slvt 0
set cell_area 0.0
set hold_cells 0
set hold_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|TIE|FILLER|DECAP)} $name]} {
        continue
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL $name]} {
        incr slvt
    }
    if {[string match hold* [$inst getName]]} {
        incr hold_cells
        set hold_area [expr {$hold_area + $area}]
    }
}
puts $summary "cells $cells"
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $summary "hold_cells $hold_cells"
puts $summary [format "hold_area_pct %.2f" [expr {100.0 * $hold_area / $cell_area}]]

# CLOCK TREE
# At each corner: earliest and latest arrival at the strip's registers,
# the same with the tiles' flops counted in by the internal insertion of
# their timing view, and the arrival at every tile clock pin, whose spread
# holds each tile hop. Derates are included.
proc clock_arrival {corner pin} {
    with_output_to_variable text {report_arrival -scene $corner -digits 1 $pin}
    if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        error "reports: no clock arrival at [get_full_name $pin]"
    }
    return [list $early $late]
}
if {[info exists ::clock_tree_built]} {
    set clock_report [open $reports/${stage}_clock.txt w]
    set registers {}
    foreach pin [all_registers -clock_pins] {
        if {![get_property [get_cells -of_objects $pin] is_macro]} {
            lappend registers $pin
        }
    }
    set tile_pins [get_pins -of_objects [get_cells -filter "ref_name == ntd_tile"] -filter "name == clk"]
    foreach corner $corners {
        set arrivals {}
        foreach pin $registers {
            lassign [clock_arrival $corner $pin] early late
            dict lappend arrivals strip_early $early
            dict lappend arrivals strip_late $late
        }
        foreach pin $tile_pins {
            lassign [clock_arrival $corner $pin] early late
            dict lappend arrivals tile_early $early
            dict lappend arrivals tile_late $late
            puts $clock_report [format "%-4s %-18s %7.1f %7.1f" $corner [get_full_name $pin] $early $late]
        }
        set first [tcl::mathfunc::min {*}[dict get $arrivals strip_early]]
        set last [tcl::mathfunc::max {*}[dict get $arrivals strip_late]]
        puts $summary [format "clock_strip_%s_ps %.1f %.1f skew %.1f" $corner $first $last [expr {$last - $first}]]

        with_output_to_variable latency {report_clock_latency -scenes $corner -include_internal_latency -digits 1}
        puts $clock_report "\n$latency"
        if {![regexp {([-\d.]+)\s+([-\d.]+) latency\s+([-\d.]+) skew} $latency -> early late skew]} {
            error "reports: no clock latency at $corner"
        }
        puts $summary "clock_with_tiles_${corner}_ps $early $late skew $skew"

        foreach kind {early late} {
            set times [dict get $arrivals tile_$kind]
            set first [tcl::mathfunc::min {*}$times]
            set last [tcl::mathfunc::max {*}$times]
            puts $summary [format "tile_clock_%s_%s_ps %.1f %.1f spread %.1f" $kind $corner $first $last [expr {$last - $first}]]
        }
    }
    close $clock_report
}
close $summary

# PATHS
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_design_area >> $report
heading $report "worst setup paths at SS"
report_checks -corner ss -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 >> $report
heading $report "worst hold paths at FF"
report_checks -corner ff -path_delay min -group_path_count 5 -digits 1 >> $report

# REQUEST AND FILL
heading $report "request and fill ports"
report_checks -corner ss -path_delay max -group_path_count 5 -digits 1 \
    -from [get_ports {req_valid req_data* fill_valid fill_data*}] >> $report
report_checks -corner ss -path_delay max -group_path_count 2 -digits 1 \
    -to [get_ports {req_ready fill_ready}] >> $report

# ROW TRUNK AND COLUMN BASES
heading $report "row trunk from the weight store to the column bases"
report_checks -corner ss -path_delay max -group_path_count 5 -digits 1 \
    -from [get_cells u_weight_store*] -to [get_cells u_base*] >> $report
heading $report "column bases to the base tiles"
report_checks -corner ss -path_delay max -group_path_count 5 -digits 1 \
    -to $base_pins >> $report

# RESULTS
heading $report "result ports and result buses"
report_checks -corner ss -path_delay max -group_path_count 5 -digits 1 \
    -to [get_ports {res_valid res_data* res_tag*}] >> $report
report_checks -corner ss -path_delay max -group_path_count 2 -digits 1 \
    -from [get_ports res_ready] >> $report
report_checks -corner ss -path_delay max -group_path_count 5 -digits 1 \
    -from [get_pins -of_objects [get_cells -filter "ref_name == ntd_tile"] -filter "name =~ res_out_*"] >> $report
