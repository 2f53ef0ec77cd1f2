set results $::env(RESULTS_DIR)
read_db $results/3_place.odb
set corners {ss ff}
source [file join [file dirname [info script]] libraries.tcl]
read_sdc constraints/ntd_top_func.sdc
source $platform/setRC.tcl
set db [ord::get_db]
set block [ord::get_db_block]

# CLOCK WIRES
# Clock wires are estimated on M5, whose resistance is well under the
# platform's clock value.
set_wire_rc -clock -layer M5

# TILE GRID
# Columns and rows are read from the placed tiles: c0 and c1 four high,
# c2 and c3 two high, all R0.
set tile_master [$db findMaster ntd_tile]
set tile_width [$tile_master getWidth]
set tile_height [$tile_master getHeight]
set tiles {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tile_master} {
        lassign [$inst getLocation] x y
        dict lappend tiles $x [list $y $inst]
    }
}
set columns {}
foreach x [lsort -integer [dict keys $tiles]] {
    lappend columns [lmap entry [lsort -integer -index 0 [dict get $tiles $x]] {lindex $entry 1}]
}
if {[lmap column $columns {llength $column}] ne {4 4 2 2}} {
    error "cts: expected tile columns of 4, 4, 2 and 2 tiles"
}
set column_x [lmap column $columns {lindex [[lindex $column 0] getLocation] 0}]
set row_y [lmap inst [lindex $columns 0] {lindex [$inst getLocation] 1}]
set channel_x [expr {[lindex $column_x 1] - [lindex $column_x 0] - $tile_width}]
set channel_y [expr {[lindex $row_y 1] - [lindex $row_y 0] - $tile_height}]

# The spines run up the middle of the c0 to c1 and c2 to c3 channels.
# Under each tile row, the channels cross at the middle of the horizontal
# channel.
set spine_west [expr {[lindex $column_x 0] + $tile_width + $channel_x / 2}]
set spine_east [expr {[lindex $column_x 2] + $tile_width + $channel_x / 2}]
set crossing [lmap y $row_y {expr {$y - $channel_y / 2}}]

# Places a clock buffer with its centre near x y (database units), on the
# row and site grid, and keeps it there.
proc place_clock_buffer {name master_name x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
            set spacing [$row getSpacing]
            set left [expr {[$box xMin] + (($x - [$master getWidth] / 2 - [$box xMin]) / $spacing) * $spacing}]
            set left [expr {max([$box xMin], min($left, [$box xMax] - [$master getWidth]))}]
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient [$row getOrient]
            $inst setLocation $left [$box yMin]
            $inst setPlacementStatus FIRM
            return $inst
        }
    }
    error "cts: no row at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) for $name"
}

# Connects a new buffer between an input net and a new output net named
# after the buffer. Verilog keeps nets and instances in one name space, so
# the net takes a suffix.
proc drive_net {inst input_net} {
    set block [ord::get_db_block]
    [$inst findITerm A] connect $input_net
    set output [odb::dbNet_create $block "[$inst getName]_net"]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $output
}

# TRUNK
# The clock enters at the middle of the south edge. The port buffer stands
# beside the pin. Above it, in the channel over the strip, two trunk
# buffers side by side each drive one spine over equal lengths of that
# channel. One buffer driving both halves gave 102 ps of slew at the spine
# buffers.
set clock_net [[$block findBTerm clk] getNet]
set clock_pin [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set clock_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]
set base [expr {[lindex $crossing 0] - [ord::microns_to_dbu 1.0]}]
set trunk_cell BUFx16f_ASAP7_75t_L
set spine_cell BUFx12f_ASAP7_75t_L

set sinks [$clock_net getITerms]
foreach iterm $sinks {
    $iterm disconnect
}
set inst [place_clock_buffer clock_root $trunk_cell $clock_x [ord::microns_to_dbu 1.0]]
set root [drive_net $inst $clock_net]
set trunk_width [[[ord::get_db] findMaster $trunk_cell] getWidth]
set inst [place_clock_buffer clock_trunk_to_west $trunk_cell [expr {$clock_x - $trunk_width}] $base]
set trunk_to_west [drive_net $inst $root]
set inst [place_clock_buffer clock_trunk_to_east $trunk_cell [expr {$clock_x + $trunk_width}] $base]
set trunk_to_east [drive_net $inst $root]
set inst [place_clock_buffer clock_trunk_west $trunk_cell $spine_west $base]
set trunk_west [drive_net $inst $trunk_to_west]
set inst [place_clock_buffer clock_trunk_east $trunk_cell $spine_east $base]
set trunk_east [drive_net $inst $trunk_to_east]

# WEST SPINE
# Four crossings, fed as an H: the spine's middle drives the middles of
# its lower and upper halves, and each of those the two crossings beside
# it, so every crossing is the same buffer count and wire length from the
# trunk. The middle buffers stand in the vertical channel beside the
# tiles.
set middle [expr {([lindex $crossing 0] + [lindex $crossing 3]) / 2}]
set low [expr {([lindex $crossing 0] + [lindex $crossing 1]) / 2}]
set high [expr {([lindex $crossing 2] + [lindex $crossing 3]) / 2}]
set inst [place_clock_buffer clock_spine_west $spine_cell $spine_west $middle]
set spine [drive_net $inst $trunk_west]
set inst [place_clock_buffer clock_spine_west_low $spine_cell $spine_west $low]
set spine_low [drive_net $inst $spine]
set inst [place_clock_buffer clock_spine_west_high $spine_cell $spine_west $high]
set spine_high [drive_net $inst $spine]
# Row buffers stand 2 um above the middle of their crossing, clear of the
# trunk buffers at the base.
set lift [ord::microns_to_dbu 2.0]
set rows {}
foreach row {0 1 2 3} feed [list $spine_low $spine_low $spine_high $spine_high] {
    set inst [place_clock_buffer clock_row_west_$row $spine_cell $spine_west [expr {[lindex $crossing $row] + $lift}]]
    set net [drive_net $inst $feed]
    dict set rows [lindex $columns 0 $row] $net
    dict set rows [lindex $columns 1 $row] $net
}

# EAST SPINE
# Two crossings, fed through the same stages and lengths as the lower
# half of the west spine.
set inst [place_clock_buffer clock_spine_east $spine_cell $spine_east $middle]
set spine [drive_net $inst $trunk_east]
set inst [place_clock_buffer clock_spine_east_low $spine_cell $spine_east $low]
set spine_low_east [drive_net $inst $spine]
foreach row {0 1} {
    set inst [place_clock_buffer clock_row_east_$row $spine_cell $spine_east [expr {[lindex $crossing $row] + $lift}]]
    set net [drive_net $inst $spine_low_east]
    dict set rows [lindex $columns 2 $row] $net
    dict set rows [lindex $columns 3 $row] $net
}

# STRIP TAPS
# The strip's registers hang on two taps beside the lowest row buffers and
# fed like them, the west half on one and the east half on the other. The
# tree built below the taps then starts where the tile clock pins do, and
# its own insertion stands against the tiles' internal one.
set tap_y [expr {$base - [ord::microns_to_dbu 2.0]}]
set inst [place_clock_buffer clock_strip_west $spine_cell $spine_west $tap_y]
set strip_west [drive_net $inst $spine_low]
set inst [place_clock_buffer clock_strip_east $spine_cell $spine_east $tap_y]
set strip_east [drive_net $inst $spine_low_east]

# SINKS
# Each SRAM's clock comes through a clock gate of its own. The gates stay
# off the taps while the tree is built, which would give them a branch of
# their own, clocked apart from the registers around the SRAM.
proc memory_gate {inst} {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        return 0
    }
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            return 1
        }
    }
    return 0
}
set memories {}
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[$inst getMaster] eq $tile_master} {
        $iterm connect [dict get $rows $inst]
    } elseif {[[$inst getMaster] isBlock]} {
        error "cts: SRAM [$inst getName] takes the clock without its gate"
    } elseif {[memory_gate $inst]} {
        lappend memories $iterm
    } elseif {[lindex [$inst getLocation] 0] < $clock_x} {
        $iterm connect $strip_west
    } else {
        $iterm connect $strip_east
    }
}
set_dont_touch [get_cells clock_*]
set_dont_touch [get_nets {clk clock_root_net clock_trunk* clock_spine* clock_row*}]

# STRIP TREE
# Skew is bounded so that the tree is not spent on timing: the port
# registers must stay near the mean arrival.
clock_tree_synthesis \
    -clk_nets [list [$strip_west getName] [$strip_east getName]] \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx12f_ASAP7_75t_L} \
    {*}$::env(CTS_ARGS)

# SRAM CLOCKS
# Each SRAM's gate stands where a leaf buffer of its own would, beside the
# clock pin, and takes the net that feeds the register leaf buffer nearest
# to the pin. The SRAM is then clocked with the registers around it, one
# cell below the same net, and its 25 fF pin does not load their leaf.
# Places a cell that placement left elsewhere with its centre near x y, on
# the row and site grid, and keeps it there.
proc move_clock_cell {inst x y} {
    set block [ord::get_db_block]
    set master [$inst getMaster]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
            set spacing [$row getSpacing]
            set left [expr {[$box xMin] + (($x - [$master getWidth] / 2 - [$box xMin]) / $spacing) * $spacing}]
            set left [expr {max([$box xMin], min($left, [$box xMax] - [$master getWidth]))}]
            $inst setOrient [$row getOrient]
            $inst setLocation $left [$box yMin]
            $inst setPlacementStatus FIRM
            return
        }
    }
    error "cts: no row at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) for [$inst getName]"
}
set leaves {}
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
    }
    foreach iterm [[$clock_pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set leaves [$iterm getInst] 1
        }
    }
}
set gates {}
foreach iterm $memories {
    set gate [$iterm getInst]
    set sram_pin ""
    foreach pin [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[[[$pin getInst] getMaster] isBlock]} {
            set sram_pin $pin
        }
    }
    lassign [$sram_pin getAvgXY] found pin_x pin_y
    set nearest ""
    foreach leaf [dict keys $leaves] {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }
    set memory [$sram_pin getInst]
    set box [$memory getBBox]
    # The gate's near edge stands 3 um from the SRAM, clear of the keep-out
    # and of the row's end tap.
    set step [expr {[ord::microns_to_dbu 3.0] + [[$gate getMaster] getWidth] / 2}]
    set x [expr {[$memory getOrient] eq "MY" ? [$box xMax] + $step : [$box xMin] - $step}]
    move_clock_cell $gate $x $pin_y
    $iterm connect [[$nearest findITerm A] getNet]
    lappend gates [$gate getName]
    [[$gate findITerm GCLK] getNet] setSigType CLOCK
}
if {[llength $gates] != 8} {
    error "cts: expected 8 SRAM clock gates, found [llength $gates]"
}
set_dont_touch [get_cells $gates]
set_dont_touch [get_nets -of_objects [get_pins -of_objects [get_cells $gates] -filter "direction == output"]]

# KEEP-OUTS UNDER CLOCK BUFFERS
# The clock buffers and the SRAM gates stand on their planned points.
# Where one of them falls on a keep-out that placement left under the
# grid's straps, the keep-out goes.
set clock_buffers {}
foreach inst [$block getInsts] {
    if {[string match clock_* [$inst getName]] || [lsearch -exact $gates [$inst getName]] >= 0} {
        lappend clock_buffers $inst
    }
}
set removed 0
foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    foreach inst $clock_buffers {
        set box [$inst getBBox]
        if {[$box xMax] > [$area xMin] && [$box xMin] < [$area xMax] && [$box yMax] > [$area yMin] && [$box yMin] < [$area yMax]} {
            odb::dbBlockage_destroy $blockage
            incr removed
            break
        }
    }
}
puts "keep-outs under clock buffers taken out: $removed"

# PORT BUDGETS
# The constraints are read again so that the port delays count from the
# mean arrival of the tree.
set ::clock_tree_built 1
read_sdc constraints/ntd_top_func.sdc

# REPAIR
# scan_en is left free for the design rules and hold, so that its tree is
# buffered and the shift paths between the two halves of the strip tree
# and into the tiles get their hold repair too. Setup is repaired with
# scan_en at 0: free, its functional port budget would time every scan
# enable pin at 709 ps. Hold is repaired at FF.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
unset_case_analysis [get_ports scan_en]
repair_timing -hold
set_case_analysis 0 [get_ports scan_en]

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set stage 4_cts
source [file join [file dirname [info script]] reports.tcl]

# SAVE
write_db $results/4_cts.odb
write_def $results/4_cts.def
