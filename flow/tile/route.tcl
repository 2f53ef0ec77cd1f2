set corners {ss ff}
source [file join [file dirname [info script]] libraries.tcl]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
read_db $results/4_cts.odb
set ::clock_tree_built 1
read_sdc constraints/ntd_tile_func.sdc
source $platform/setRC.tcl

# GLOBAL ROUTE
# Signals and clocks stay on M2 to M6, M1 being left to the cell pins.
# Clock trunks keep to M4 and above, as the tree was estimated on M5.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.3
global_route -verbose -congestion_report_file $reports/5_route_congestion.rpt

# REPAIR
# As after the tree, scan_en is free while repairing.
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_route_congestion.rpt
set_case_analysis 0 [get_ports scan_en]

# Detailed routing starts only near timing closure: a miss of 2% of the
# period here is not won back by the router.
estimate_parasitics -global_routing
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
puts [format "global route: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
if {$setup_slack < -14.0 || $hold_slack < -5.0} {
    error "route: timing is too far from closure for detailed routing"
}

# DETAILED ROUTE
# Wires start on M2 as in global routing: an M1 wire over a cell pin can
# leave the pin's contact narrower than the metal above it.
detailed_route \
    -output_drc $reports/5_route_drc.rpt \
    -bottom_routing_layer M2 \
    -top_routing_layer M6 \
    -droute_end_iter 64

# FILL
# Plain fillers of each threshold: they carry no metal but the rails.
filler_placement {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL \
    FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# CHECKS
drt::check_drc -output_file $reports/5_route_checker.rpt
check_antennas -report_file $reports/5_route_antennas.rpt

# SAVE
# The database is written before extraction, which would drop the
# router's patches.
write_db $results/5_route.odb
write_def $results/5_route.def

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_route.spef
read_spef $results/5_route.spef
set stage 5_route
source [file join [file dirname [info script]] reports.tcl]
