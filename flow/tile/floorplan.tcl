set corners {ss ff}
source [file join [file dirname [info script]] libraries.tcl]
set results $::env(RESULTS_DIR)
read_verilog $results/1_synth.v
link_design ntd_tile
read_sdc constraints/ntd_tile_func.sdc
source $platform/setRC.tcl

# DIE SIZE
# Plain flops are counted at the area of their scan twins, which they
# become below, and every port at its buffer, which placement adds, so
# that 66% holds for the placed netlist.
set db [ord::get_db]
set block [ord::get_db_block]
proc master_area {master} {
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}
set cell_area 0.0
foreach inst [$block getInsts] {
    regsub {^DFFHQNx} [[$inst getMaster] getName] SDFHx twin
    set cell_area [expr {$cell_area + [master_area [$db findMaster $twin]]}]
}
set inputs [llength [all_inputs -no_clocks]]
set outputs [llength [all_outputs]]
set cell_area [expr {$cell_area + $inputs * [master_area [$db findMaster BUFx2_ASAP7_75t_R]]}]
set cell_area [expr {$cell_area + $outputs * [master_area [$db findMaster BUFx4_ASAP7_75t_R]]}]

# The core is inset by one row at the top and bottom and by twice that at
# the sides. With a die of N rows, N a multiple of 4, both die and core are
# then exactly twice as wide as tall and on the M5 track grid. The die is
# the smallest such die that holds the cells at 66% or less, since
# placement repair adds about two points.
set site [[$db findLib asap7sc7p5t_28_R_1x_220121a] findSite asap7sc7p5t]
set row_height [ord::dbu_to_microns [$site getHeight]]
set utilization 0.66
set core_rows [expr {sqrt($cell_area / $utilization / (2.0 * $row_height * $row_height))}]
set die_rows [expr {4 * int(ceil(($core_rows + 2) / 4.0))}]
set die_height [expr {$die_rows * $row_height}]
set die_width [expr {2 * $die_height}]
set core_inset_x [expr {2 * $row_height}]
set core_inset_y $row_height
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_inset_x $core_inset_y [expr {$die_width - $core_inset_x}] [expr {$die_height - $core_inset_y}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M6 -clock M2-M6

set core_area [expr {($die_width - 2 * $core_inset_x) * ($die_height - 2 * $core_inset_y)}]
puts [format "die %.3f x %.3f um, core %.1f um2, cells %.1f um2, utilization %.1f%%" \
    $die_width $die_height $core_area $cell_area [expr {100.0 * $cell_area / $core_area}]]

# TAPS, GRID, PINS, SCAN, SPARES
source [file join [file dirname [info script]] taps.tcl]
source [file join [file dirname [info script]] power_grid.tcl]
source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] scan_swap.tcl]
source [file join [file dirname [info script]] spares.tcl]

# SAVE
set stage 2_floorplan
source [file join [file dirname [info script]] reports.tcl]
write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
