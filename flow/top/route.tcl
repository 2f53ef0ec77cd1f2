set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
read_db $results/4_cts.odb
set corners {ss ff}
source [file join [file dirname [info script]] libraries.tcl]
set ::clock_tree_built 1
read_sdc constraints/ntd_top_func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set db [ord::get_db]
set block [ord::get_db_block]

# TILE HOPS
# Each tile-to-tile net of a column joins an output pin on one tile's
# north edge to the input pin at the same x on the next tile's south edge,
# or the reverse for the result bus. It is drawn here as one M5 wire
# across the channel, from pin centre to pin centre, before any other net
# is routed. While the others are routed it is held as a special wire,
# which the router neither moves nor reroutes: as a plain wire, the router
# bent 62 of them. Nets between tiles whose pins do not face each other
# are left to the router.
set tile_master [$db findMaster ntd_tile]
set layer [[$db getTech] findLayer M5]
set half_width [expr {[$layer getWidth] / 2}]
set hops {}
set others 0
foreach net [$block getNets] {
    set iterms [$net getITerms]
    if {[llength $iterms] != 2 || [llength [$net getBTerms]]} {
        continue
    }
    if {[[[lindex $iterms 0] getInst] getMaster] ne $tile_master || [[[lindex $iterms 1] getInst] getMaster] ne $tile_master} {
        continue
    }
    set ends [lsort -integer -index 1 [lmap iterm $iterms {
        set box [$iterm getBBox]
        list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$box yMin] [$box yMax]
    }]]
    lassign $ends lower upper
    if {[lindex $lower 0] != [lindex $upper 0] || [lindex $lower 3] > [lindex $upper 2]} {
        incr others
        continue
    }
    set x [lindex $lower 0]
    $net setSpecial
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire $layer [expr {$x - $half_width}] [expr {[lindex $lower 1] - $half_width}] \
        [expr {$x + $half_width}] [expr {[lindex $upper 1] + $half_width}] STRIPE
    lappend hops [list $net $x [lindex $lower 1] [lindex $upper 1]]
}
puts "tile hops drawn straight on M5: [llength $hops], other nets between tiles: $others"

# GLOBAL ROUTE
# Signals and clocks stay on M2 to M7: M1 is left to the cell pins, and M8
# and M9 carry the supply only. The clock's trunk nets keep to M4 and
# above, as the tree was estimated on M5. A route that ends with overflow
# stops here.
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -verbose -congestion_report_file $reports/5_route_congestion.rpt

# REPAIR
# As after the tree, scan_en is free for the design rules and hold, and
# held at 0 for setup.
estimate_parasitics -global_routing
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
unset_case_analysis [get_ports scan_en]
repair_timing -hold
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_route_congestion.rpt

# Legalizing and routing the repair's buffers anew moves the long trunk
# paths, so setup is repaired once more on the new routes.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_route_congestion.rpt

# Detailed routing starts only near timing closure: a miss of 2% of the
# period here is not won back by the router.
estimate_parasitics -global_routing
set stage 5_global
source [file join [file dirname [info script]] reports.tcl]
write_db $results/5_global.odb
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
puts [format "global route: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
if {$setup_slack < -14.0 || $hold_slack < -5.0} {
    error "route: timing is too far from closure for detailed routing"
}

# DETAILED ROUTE
# A call that ends with violations left is taken up again from its own
# wires, as the router suggests when it stops early, while each call
# lowers the count. The last violations sit in the channel under the
# tiles' south pins, beside the grid's via stacks down to M2: a clean
# rebuild ended its first call with 28 there and its second with 8.
# Wires start on M2, as in global routing and at the tile: an M1 patch
# that the router drew beside a cell's M1 pin left a piece of M1 narrower
# than the rules allow over the cell's V0 (one marker in top-signoff-2).
set route_options {-bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64}
proc violations_left {report} {
    set drc [open $report]
    set count [regexp -all -line {^violation type} [read $drc]]
    close $drc
    return $count
}
detailed_route -output_drc $reports/5_route_drc.rpt {*}$route_options
set left [violations_left $reports/5_route_drc.rpt]
set calls 1
while {$left > 0 && $calls < 5} {
    detailed_route -output_drc $reports/5_route_drc.rpt {*}$route_options
    set before $left
    set left [violations_left $reports/5_route_drc.rpt]
    incr calls
    puts "detailed route call $calls: $left violations left"
    if {$left >= $before} {
        break
    }
}
if {$left > 0} {
    write_db $results/5_route_failed.odb
    error "route: $left violations left after $calls detailed route calls"
}

# FILL
# Plain fillers of each threshold: they carry no metal but the rails.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# TILE HOPS
# The hops must have come through routing untouched. They then become
# plain wires of the same shape, which extraction and the timing see.
set moved {}
foreach hop $hops {
    lassign $hop net x y1 y2
    set boxes [concat {*}[lmap swire [$net getSWires] {$swire getWires}]]
    set box [lindex $boxes 0]
    if {[llength $boxes] != 1 || [$box xMin] != $x - $half_width || [$box xMax] != $x + $half_width} {
        lappend moved [$net getName]
        continue
    }
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath $layer ROUTED
    $encoder addPoint $x $y1
    $encoder addPoint $x $y2
    $encoder end
}
if {[llength $moved]} {
    write_db $results/5_route_failed.odb
    error "route: [llength $moved] tile hops are no longer one straight M5 wire, such as [lindex $moved 0]"
}

# CHECKS
drt::check_drc -output_file $reports/5_route_checker.rpt
check_antennas -report_file $reports/5_route_antennas.rpt

# SAVE
# The database is written before extraction, which would drop the
# router's patches.
write_db $results/5_route.odb
write_def $results/5_route.def

set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_route.spef
read_spef $results/5_route.spef
set stage 5_route
source [file join [file dirname [info script]] reports.tcl]
