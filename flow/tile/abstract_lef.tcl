set corners {ss}
source [file join [file dirname [info script]] libraries.tcl]
set results $::env(RESULTS_DIR)
read_db $results/6_final.odb

# LAYOUT VIEW
# M1 to M6 are closed over the whole tile, so the top routes across it on
# M7 alone and reaches the pins and supply straps at their places.
file mkdir $results/abstract
write_abstract_lef -bloat_occupied_layers $results/abstract/ntd_tile.lef
