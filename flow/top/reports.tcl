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
