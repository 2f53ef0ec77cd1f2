# Places the ports that match a pattern side by side on one vertical
# layer, every few tracks around a centre x, with the pin box between y1
# and y2 (database units). Tracks within two pitches of the power grid or
# another pin, beside the pin or beyond its ends, are passed over, since
# wide straps need 0.072 um of space.
proc place_pin_group {pattern layer_name center every y1 y2} {
    set block [ord::get_db_block]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set half [expr {[$layer getWidth] / 2}]
    set clear [expr {2 * [$layer getPitch]}]

    set taken {}
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    set via [$sbox getTechVia]
                    if {$via eq "NULL"} {
                        set via [$sbox getBlockVia]
                    }
                    if {[$via getBottomLayer] ne $layer && [$via getTopLayer] ne $layer} {
                        continue
                    }
                } elseif {[$sbox getTechLayer] ne $layer} {
                    continue
                }
                if {[$sbox yMax] > $y1 - $clear && [$sbox yMin] < $y2 + $clear} {
                    lappend taken [list [$sbox xMin] [$sbox xMax]]
                }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] eq $layer && [$box yMax] > $y1 - $clear && [$box yMin] < $y2 + $clear} {
                    lappend taken [list [$box xMin] [$box xMax]]
                }
            }
        }
    }

    set ports {}
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend ports [$bterm getName]
        }
    }
    set ports [lsort -dictionary $ports]
    set grid [$block findTrackGrid $layer]
    set tracks [lsort -integer [$grid getGridX]]
    set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    set start [expr {$center - [llength $ports] * $every * $pitch / 2}]
    set index 0
    while {[lindex $tracks $index] < $start} {
        incr index
    }
    foreach port $ports {
        while 1 {
            set x [lindex $tracks $index]
            if {$x eq ""} {
                error "no free $layer_name track left for $port"
            }
            set free 1
            foreach span $taken {
                if {$x + $clear > [lindex $span 0] && $x - $clear < [lindex $span 1]} {
                    set free 0
                    break
                }
            }
            incr index $every
            if {$free} {
                break
            }
        }
        place_pin -pin_name $port -layer $layer_name \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr {($y1 + $y2) / 2}]]] \
            -pin_size [list [ord::dbu_to_microns [$layer getWidth]] [ord::dbu_to_microns [expr {$y2 - $y1}]]]
        lappend taken [list [expr {$x - $half}] [expr {$x + $half}]]
    }
}

set pin_length [ord::microns_to_dbu 0.3]
set column_pitch [expr {$tile_width + $channel_x}]

# REQUEST AND FILL
# The texture L1 sits in the notch, so its ports leave from the notch's
# lower edge on M7 and run down over the short columns: requests over c2,
# fill beats over c3.
set notch_y [lindex $notch 1]
set over_c2 [expr {2 * $column_pitch + $tile_width / 2}]
set over_c3 [expr {3 * $column_pitch + $tile_width / 2}]
place_pin_group req_* M7 $over_c2 8 [expr {$notch_y - $pin_length}] $notch_y
place_pin_group fill_* M7 $over_c3 8 [expr {$notch_y - $pin_length}] $notch_y

# SOUTH EDGE
# The clock enters at the middle, where its trunk starts. Results and
# reset leave under the c0 to c1 channel, where the result collector and
# reset synchronizer sit, and scan under c0.
place_pin_group clk M5 [expr {$die_width / 2}] 1 0 $pin_length
place_pin_group res_* M5 [expr {$column_pitch - $channel_x / 2}] 4 0 $pin_length
place_pin_group rst_n M5 [expr {$column_pitch - $channel_x / 2 - [ord::microns_to_dbu 12.0]}] 1 0 $pin_length
place_pin_group scan_* M5 [expr {$tile_width / 2}] 4 0 $pin_length
