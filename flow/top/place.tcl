set results $::env(RESULTS_DIR)
read_db $results/2_floorplan.odb
set corners {ss ff}
source [file join [file dirname [info script]] libraries.tcl]
read_sdc constraints/ntd_top_func.sdc
source $platform/setRC.tcl
# Settings of the router's own, kept in the database for later stages.
if {[info exists ::env(TOOL_SETTINGS)]} {
    source $::env(TOOL_SETTINGS)
}
set block [ord::get_db_block]

# TILE HOPS
# A net from one tile's output pin to the input pin of its neighbour in
# the same column crosses the channel as one straight M5 wire, so no step
# may buffer or resize it. Scan links between columns are left to repair.
set hops 0
foreach net [$block getNets] {
    set columns {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ne "ntd_tile"} {
            set columns {}
            break
        }
        lappend columns [lindex [$inst getLocation] 0]
    }
    if {[llength $columns] == 2 && [lindex $columns 0] == [lindex $columns 1] && ![llength [$net getBTerms]]} {
        $net setDoNotTouch 1
        incr hops
    }
}
puts "tile hop nets kept as they are: $hops"

# KEEP-OUTS UNDER THE GRID
# In the band under the lowest tiles, where the column bases' registers
# meet the tiles' south pins, the grid's via stacks from the M2 rails up
# to the M5 straps left the router no room: the last violations of the
# route sat on those straps. Cells are kept out from under each M5 strap
# pair there, 0.1 um on either side.
set tile_bottom {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ntd_tile"} {
        set y [lindex [$inst getLocation] 1]
        if {$tile_bottom eq "" || $y < $tile_bottom} {
            set tile_bottom $y
        }
    }
}
set band_bottom [expr {$tile_bottom - [ord::microns_to_dbu 12.0]}]
set margin [ord::microns_to_dbu 0.1]
set straps {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M5"} {
                continue
            }
            if {[$sbox yMin] < $tile_bottom && [$sbox yMax] > $band_bottom} {
                lappend straps [list [$sbox xMin] [$sbox xMax]]
            }
        }
    }
}
set straps [lsort -integer -index 0 [lsort -unique $straps]]

# Taps placed with the floorplan stay, and the keep-outs stop short of them.
set fixed_boxes {}
foreach inst [$block getInsts] {
    if {[$inst isFixed] && [[$inst getMaster] getType] ne "BLOCK"} {
        set box [$inst getBBox]
        lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set keep_outs 0
set last_right ""
foreach strap $straps {
    lassign $strap left right
    if {$last_right ne "" && $left - $last_right < 4 * $margin} {
        continue
    }
    set pair_right $right
    foreach other $straps {
        if {[lindex $other 0] > $right && [lindex $other 0] - $right < 4 * $margin} {
            set pair_right [lindex $other 1]
        }
    }
    set x1 [expr {$left - $margin}]
    set x2 [expr {$pair_right + $margin}]
    set bottom $band_bottom
    foreach tap [lsort -integer -index 0 [lmap box $fixed_boxes {
        lassign $box tap_x1 tap_y1 tap_x2 tap_y2
        if {$tap_x2 <= $x1 || $tap_x1 >= $x2 || $tap_y2 <= $band_bottom || $tap_y1 >= $tile_bottom} {
            continue
        }
        list $tap_y1 $tap_y2
    }]] {
        lassign $tap tap_y1 tap_y2
        if {$tap_y1 > $bottom} {
            odb::dbBlockage_create $block $x1 $bottom $x2 $tap_y1
            incr keep_outs
        }
        set bottom [expr {max($bottom, $tap_y2)}]
    }
    if {$bottom < $tile_bottom} {
        odb::dbBlockage_create $block $x1 $bottom $x2 $tile_bottom
        incr keep_outs
    }
    set last_right $pair_right
}
puts "placement keep-outs under the grid's M5 straps: $keep_outs"

# GLOBAL PLACEMENT
# The strip is planned at 60%, and the channels take only port buffers,
# repeaters and the column bases' registers.
global_placement -timing_driven -density 0.65

# SCAN CHAINS
source [file join [file dirname [info script]] scan_stitch.tcl]

# PORT BUFFERS
estimate_parasitics -placement
buffer_ports -inputs -buffer_cell BUFx4_ASAP7_75t_R
buffer_ports -outputs -buffer_cell BUFx4_ASAP7_75t_R

# REPAIR
# Both modes hold scan_en by case analysis, so repair would see no slew on
# it. The case is lifted while repairing, so that its load of every scan
# flop and tile gets a buffer tree.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup

# CONSTANT NETS
# Every pin that takes a constant gets a tie cell of its own, and those
# nets are held. Placement and repair buffer a tie like any net: one tie
# fed the 71 constant result inputs of tile c0 r3 through buffers, so that
# several tile port nets shared one top net, whose parasitics the tile's
# SPEF then gave more than once to the flat timing (top-route-14). Each
# buffer or inverter tree below a tie goes, and each pin at its end takes a
# tie of the value that the tree gave it, where the tree's last cell stood.
# The scan inputs' tie is left alone, since scan stitching has taken its
# pins, and so are the spare groups' ties.
set block [ord::get_db_block]
set db [ord::get_db]
set tie_low [$db findMaster TIELOx1_ASAP7_75t_R]
set tie_high [$db findMaster TIEHIx1_ASAP7_75t_R]
proc output_term {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return ""
}
# Returns the pins below a net with the value each takes, and collects the
# buffers and inverters on the way in ::tree_cells.
proc constant_loads {net value location} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        set output [output_term $inst]
        if {$output ne "" && [regexp {^(BUF|INV)} $name]} {
            lappend ::tree_cells $inst
            set next [expr {[string match INV* $name] ? !$value : $value}]
            lappend found {*}[constant_loads [$output getNet] $next [$inst getLocation]]
        } else {
            lappend found [list $iterm $value $location]
        }
    }
    return $found
}
set ties {}
foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]] && [$inst getName] ne "scan_tie"
            && ![string match spare_* [$inst getName]]} {
        lappend ties $inst
    }
}
set constant_pins 0
set removed 0
set tie_index 0
foreach tie $ties {
    set output [output_term $tie]
    if {$output eq ""} {
        continue
    }
    set net [$output getNet]
    set value [expr {[string match TIEHI* [[$tie getMaster] getName]] ? 1 : 0}]
    set ::tree_cells {}
    set loads [constant_loads $net $value [$tie getLocation]]
    set nets [list $net]
    foreach cell $::tree_cells {
        lappend nets [[output_term $cell] getNet]
    }
    set ports 0
    foreach tree_net $nets {
        incr ports [llength [$tree_net getBTerms]]
    }
    if {$ports} {
        $net setDoNotTouch 1
        continue
    }
    foreach load $loads {
        lassign $load iterm load_value location
        $iterm disconnect
        set master [expr {$load_value ? $tie_high : $tie_low}]
        set new_tie [odb::dbInst_create $block $master "constant_tie_$tie_index"]
        set new_net [odb::dbNet_create $block "constant_tie_${tie_index}_net"]
        $new_tie setLocation {*}$location
        $new_tie setPlacementStatus PLACED
        [$new_tie findITerm [expr {$load_value ? "H" : "L"}]] connect $new_net
        $iterm connect $new_net
        $new_net setDoNotTouch 1
        incr tie_index
        incr constant_pins
    }
    foreach cell [lsort -unique $::tree_cells] {
        odb::dbInst_destroy $cell
        incr removed
    }
    odb::dbInst_destroy $tie
    foreach tree_net [lsort -unique $nets] {
        odb::dbNet_destroy $tree_net
    }
}
# The new ties take their supply pins as every cell does.
global_connect
puts "constant pins with a tie of their own: $constant_pins, tie buffers removed: $removed"

# DETAILED PLACEMENT
# Legalizing moves cells on tight paths, so setup is repaired once more
# on the legal placement and the few cells that this moves are legalized
# again.
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring

# HOLD AT THE SRAMS
# The SRAMs ask 50 ps of hold at their inputs, which a register one
# inverter away can miss even with an ideal clock (-2.1 ps into weight
# SRAM set 0's ce_in on the layout with spare cells). Such paths get their
# delay here, so the placed top meets hold as the gate requires.
repair_timing -hold
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
set stage 3_place
source [file join [file dirname [info script]] reports.tcl]

# SAVE
write_db $results/3_place.odb
write_def $results/3_place.def
