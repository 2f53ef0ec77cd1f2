set folder $::env(ECO_DIR)
set reports $folder/reports
set top_layer [dict get {tile M6 top M7} $::env(ECO_LEVEL)]
file mkdir $reports
read_db $folder/released/6_final.odb

# CHANGE AND SPARES
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] layout.tcl]
source $::env(ECO_CHANGE)
eco_map $reports/spares.txt
drt::check_drc -output_file $reports/checker_released.rpt

# EDIT
# The edit falls inside an incremental global route, which then routes
# the nets whose pins changed. Their old wires are removed, the tie's too,
# since they still reach the pins that left it.
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
global_route -start_incremental
set touched [eco_apply]
set block [ord::get_db_block]
foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
eco_write_list $reports/touched.txt $touched
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

# DETAILED ROUTE
# Placement and fill stay as released: nothing is placed, legalized,
# repaired or filled here.
detailed_route \
    -output_drc $reports/route_drc.rpt \
    -bottom_routing_layer M2 \
    -top_routing_layer $top_layer \
    -droute_end_iter 64
set drc [open $reports/route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $drc]]
close $drc
if {$violations} {
    error "eco: $violations routing violations left"
}
eco_check_routing $reports/checker_released.rpt $reports/checker.rpt

# SAVE
write_db $folder/eco.odb
write_def $folder/6_final.def
write_verilog $folder/6_final.v
