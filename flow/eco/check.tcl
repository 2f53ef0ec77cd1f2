set folder $::env(ECO_DIR)
set reports $folder/reports
source [file join [file dirname [info script]] layout.tcl]

# SPLICED LAYOUT
eco_read_layout $folder/6_final.def
eco_check_routing $reports/checker_released.rpt $reports/checker.rpt

# SAVE
write_db $folder/eco.odb
write_verilog $folder/6_final.v
