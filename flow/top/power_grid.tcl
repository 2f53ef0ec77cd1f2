# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRIP AND CHANNELS
# Rails on M1 and M2 follow the rows. M5 and M6 straps carry the current
# in the strip and the channels, and the M5 straps also pass over the
# SRAMs to take their M4 supply pins.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# WHOLE BLOCK
# M7, M8 and M9 straps run over tiles and strip alike and step down to the
# strip's M6 straps and the tiles' M6 supply pins. M9 is the block's supply
# pin layer. The kit's spacing rules need wider cut pitches than the grid
# would choose: 0.078 um on V6 and 0.114 um on V8.
#
# M7 has eight pairs per tile pitch, with one pair astride the middle of
# every tile. The drop analysis draws a tile's current at the middle of
# its M6 supply pins, and with pairs every 21.6 um, 3.4 um of M6 between
# a strap and that point gave 10 of the 16 mV of drop in column c0.
set m7_width [ord::microns_to_dbu 0.544]
set m7_pitch_dbu [expr {($tile_width + $channel_x) / 8}]
set m7_pitch [ord::dbu_to_microns $m7_pitch_dbu]
set m7_offset [ord::dbu_to_microns [expr {($tile_width / 2 - $m7_width) % $m7_pitch_dbu}]]
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# TILES
define_pdn_grid -name tiles -macro -cells ntd_tile -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# SRAMS
define_pdn_grid -name memories -macro -cells {fakeram_256x64 fakeram7_64x256} \
    -voltage_domains CORE -halo {1.08 0.54 1.08 0.54}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# HOP CHANNELS
# The tile hops cross the channels between the tiles of a column on M5 at
# the tiles' pin x, where the grid's M5 straps would short them. No cell
# stands in those channels, so the M5 straps there go, with their vias.
set removed 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                set on_m5 [expr {"M5" in [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]}]
            } else {
                set on_m5 [expr {[[$sbox getTechLayer] getName] eq "M5"}]
            }
            if {!$on_m5} {
                continue
            }
            foreach hop_channel $hop_channels {
                lassign $hop_channel x1 y1 x2 y2
                if {[$sbox xMin] >= $x1 && [$sbox xMax] <= $x2 && [$sbox yMin] >= $y1 && [$sbox yMax] <= $y2} {
                    odb::dbSBox_destroy $sbox
                    incr removed
                    break
                }
            }
        }
    }
}
puts "grid shapes on M5 taken out of the hop channels: $removed"

# DIE EDGE
# Straps that the grid ran past the die's edge are cut back to it, so that
# no metal of the block lies outside its outline. A via outside the die
# cannot be cut and stops the floorplan.
set die_box [$block getDieArea]
set cut 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox xMin] >= [$die_box xMin] && [$sbox yMin] >= [$die_box yMin] &&
                [$sbox xMax] <= [$die_box xMax] && [$sbox yMax] <= [$die_box yMax]} {
                continue
            }
            if {[$sbox isVia]} {
                error "power grid: a via of $net_name at ([$sbox xMin], [$sbox yMin]) lies outside the die"
            }
            set layer [$sbox getTechLayer]
            set shape [$sbox getWireShapeType]
            set x1 [expr {max([$sbox xMin], [$die_box xMin])}]
            set y1 [expr {max([$sbox yMin], [$die_box yMin])}]
            set x2 [expr {min([$sbox xMax], [$die_box xMax])}]
            set y2 [expr {min([$sbox yMax], [$die_box yMax])}]
            odb::dbSBox_destroy $sbox
            odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 $shape
            incr cut
        }
    }
}
set cut_pins 0
foreach net_name {VDD VSS} {
    foreach bterm [[$block findNet $net_name] getBTerms] {
        foreach bpin [$bterm getBPins] {
            set boxes {}
            set outside 0
            foreach box [$bpin getBoxes] {
                lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                if {[$box xMin] < [$die_box xMin] || [$box yMin] < [$die_box yMin] ||
                    [$box xMax] > [$die_box xMax] || [$box yMax] > [$die_box yMax]} {
                    set outside 1
                }
            }
            if {!$outside} {
                continue
            }
            set status [$bpin getPlacementStatus]
            odb::dbBPin_destroy $bpin
            set bpin [odb::dbBPin_create $bterm]
            foreach box $boxes {
                lassign $box layer x1 y1 x2 y2
                odb::dbBox_create $bpin $layer [expr {max($x1, [$die_box xMin])}] [expr {max($y1, [$die_box yMin])}] \
                    [expr {min($x2, [$die_box xMax])}] [expr {min($y2, [$die_box yMax])}]
            }
            $bpin setPlacementStatus $status
            incr cut_pins
        }
    }
}
puts "grid shapes cut back to the die's edge: $cut, supply pins: $cut_pins"
