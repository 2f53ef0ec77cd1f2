# TECHNOLOGY, CELLS AND MACROS
set platform $::env(PLATFORM_DIR)
set abstract $::env(TILE_ABSTRACT_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $abstract/ntd_tile.lef
set corners {ss ff}
source [file join [file dirname [info script]] libraries.tcl]

set results $::env(RESULTS_DIR)
read_verilog $results/1_synth.v
link_design ntd_top
read_sdc constraints/ntd_top_func.sdc
source $platform/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]

# GRID STEPS
# Tiles sit on the top's M5 tracks, so their pins meet the top's wires on
# track, and move in y by two rows, so that the rows beside them keep the
# top's rail order.
foreach lib [$db getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set step_x [[$tech findLayer M5] getPitch]
set step_y [expr {2 * $row_height}]
proc round_up {value step} {
    return [expr {int(ceil(double($value) / $step)) * $step}]
}

# TILES AND CHANNELS
set tile [$db findMaster ntd_tile]
set tile_width [$tile getWidth]
set tile_height [$tile getHeight]
set channel_x [round_up [ord::microns_to_dbu 8.0] $step_x]
set channel_y [round_up [ord::microns_to_dbu 8.0] $step_y]

# STRIP HEIGHT
# The strip and the channel over it, where the column bases' registers
# stand, hold the SRAMs and the strip's cells at 60% of the area that the
# SRAMs leave. Plain flops count at the area of their scan twins, which
# they become below. The strip is at least as tall as the tallest SRAM and
# two rows.
set utilization 0.60
set cell_area 0.0
set macro_area 0.0
set macro_height 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    if {[$master getName] eq "ntd_tile"} {
        continue
    }
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $width * $height}]
        set macro_height [expr {max($macro_height, [$master getHeight])}]
        continue
    }
    if {[regsub {^DFFHQNx} [$master getName] SDFHx twin_name]} {
        set twin [$db findMaster $twin_name]
        set width [ord::dbu_to_microns [$twin getWidth]]
    }
    set cell_area [expr {$cell_area + $width * $height}]
}
set die_width [round_up [expr {4 * $tile_width + 3 * $channel_x}] $site_width]
set strip_area [expr {$macro_area + $cell_area / $utilization}]
set strip_height [round_up [expr {[ord::microns_to_dbu [expr {$strip_area / [ord::dbu_to_microns $die_width]}]] - $channel_y}] $step_y]
set strip_height [expr {max($strip_height, [round_up [expr {$macro_height + 2 * $row_height}] $step_y])}]

# DIE
# Columns c0 and c1 are four tiles high, c2 and c3 two. Channels run
# between tiles, over the strip and along the north edge. The core is the
# whole die, since the top is a block with pins on its edges.
set tile_base [expr {$strip_height + $channel_y}]
set row_pitch [expr {$tile_height + $channel_y}]
set die_height [expr {$tile_base + 4 * $row_pitch}]
set die [list 0 0 [ord::dbu_to_microns $die_width] [ord::dbu_to_microns $die_height]]
initialize_floorplan -site asap7sc7p5t -die_area $die -core_area $die

# A row whose edge lies on the die's edge would put half of its rail, and
# of its cells' own rails, outside the die: such a row goes.
set die_box [$block getDieArea]
set edge_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == [$die_box yMin] || [$box yMax] == [$die_box yMax]} {
        odb::dbRow_destroy $row
        incr edge_rows
    }
}
puts "rows on the die's south or north edge taken out: $edge_rows"
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# NOTCH
# The texture L1 and filter unit take the northeast quarter: the east half
# of the die from the middle of the c1 to c2 channel, above the channel
# over the short columns. The die stays a rectangle: the notch gets no
# rows, no cells and no wires, and its lower edge carries the request and
# fill pins.
set notch_x [round_up [expr {2 * $tile_width + $channel_x + $channel_x / 2}] $site_width]
set notch [list $notch_x [expr {$tile_base + 2 * $row_pitch}] $die_width $die_height]

# SIZES
set um [ord::dbu_to_microns 1]
set summary [open $::env(REPORTS_DIR)/2_floorplan_summary.txt w]
puts $summary [format "tile_um %.3f x %.3f" [expr {$tile_width * $um}] [expr {$tile_height * $um}]]
puts $summary [format "channel_um %.3f across, %.3f up" [expr {$channel_x * $um}] [expr {$channel_y * $um}]]
puts $summary [format "strip_cells_um2 %.1f" $cell_area]
puts $summary [format "strip_srams_um2 %.1f" $macro_area]
puts $summary [format "strip_height_um %.3f" [expr {$strip_height * $um}]]
puts $summary [format "die_um %.3f x %.3f" [expr {$die_width * $um}] [expr {$die_height * $um}]]
puts $summary [format "notch_um %.3f x %.3f from (%.3f, %.3f)" \
    [expr {($die_width - $notch_x) * $um}] [expr {($die_height - [lindex $notch 1]) * $um}] \
    [expr {$notch_x * $um}] [expr {[lindex $notch 1] * $um}]]
close $summary

# MACROS, TAPS, GRID, PINS, SCAN, SPARES
source [file join [file dirname [info script]] macros.tcl]
source [file join [file dirname [info script]] taps.tcl]
source [file join [file dirname [info script]] power_grid.tcl]
source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] scan_swap.tcl]
source [file join [file dirname [info script]] spares.tcl]

# SAVE
write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
