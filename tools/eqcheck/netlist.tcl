read_db $::env(DATABASE)
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(NETLIST)

# FUNCTIONAL COPY
# The scan outputs are taken off, as they are off the reference; their
# drivers stay behind as unread logic.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(CHECKED_NETLIST)
