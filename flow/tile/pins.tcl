# FREE M5 TRACKS
# Every bus pin is on M5 at the south or north edge. A pin may not sit on
# a track that an M5 strap covers or comes within 0.072 um of, the spacing
# of a wide wire, and keeps 1 um off the die corners.
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
set die [$block getDieArea]
set die_width [$die xMax]
set die_height [$die yMax]
set pin_width [ord::microns_to_dbu 0.024]
set pin_length [ord::microns_to_dbu 0.24]
set clearance [expr {[ord::microns_to_dbu 0.072] + $pin_width / 2}]
set corner [ord::microns_to_dbu 1.0]

set straps {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire getTechLayer] eq $m5} {
                lappend straps [list [expr {[$wire xMin] - $clearance}] [expr {[$wire xMax] + $clearance}]]
            }
        }
    }
}

set tracks {}
foreach x [[$block findTrackGrid $m5] getGridX] {
    if {$x < $corner || $x > $die_width - $corner} continue
    set open 1
    foreach strap $straps {
        if {$x > [lindex $strap 0] && $x < [lindex $strap 1]} {
            set open 0
            break
        }
    }
    if {$open} {
        lappend tracks $x
    }
}

# CLOCK PIN
# clk takes the free track nearest the middle of the south edge; the
# tracks next to it stay empty.
set middle [expr {$die_width / 2}]
set clock_index 0
for {set index 0} {$index < [llength $tracks]} {incr index} {
    if {abs([lindex $tracks $index] - $middle) < abs([lindex $tracks $clock_index] - $middle)} {
        set clock_index $index
    }
}
set clock_x [lindex $tracks $clock_index]
set tracks [lreplace $tracks [expr {$clock_index - 2}] [expr {$clock_index + 2}]]

# PIN COLUMNS
# A column is a south pin and the north pin at the same x: each northbound
# input with its output, and res_out with res_in. Scan pins stand alone.
proc bus_bits {block name} {
    set bits {}
    foreach bterm [$block getBTerms] {
        set port [$bterm getName]
        if {$port eq $name} {
            return [list $port]
        }
        if {[regexp {^(.+)\[(\d+)\]$} $port -> base index] && $base eq $name} {
            lappend bits [list $index $port]
        }
    }
    if {![llength $bits]} {
        error "pins: no port $name"
    }
    return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

proc columns {block south north} {
    set from [bus_bits $block $south]
    set to [bus_bits $block $north]
    if {[llength $from] != [llength $to]} {
        error "pins: $south and $north differ in width"
    }
    lmap a $from b $to { list $a $b }
}

set control {}
foreach field {valid layer first last input group shift bias_valid bias_index bias} {
    lappend control {*}[columns $block row_in_$field row_out_$field]
}
set others $control
foreach field {valid hops slot data} {
    lappend others {*}[columns $block tex_in_$field tex_out_$field]
}
foreach field {valid slot data} {
    lappend others {*}[columns $block res_out_$field res_in_$field]
}
lappend others {*}[columns $block rst_in_n rst_out_n]

set scan {}
foreach port [list scan_en {*}[bus_bits $block scan_in] {*}[bus_bits $block scan_out]] {
    lappend scan [list $port {}]
}

# Lane j reads weight byte j, so the bytes are spread west to east in lane
# order, and the other buses fill the tracks between them in bus order.
set weights [columns $block row_in_weights row_out_weights]
set lanes 32
set order {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    lappend order {*}[lrange $weights [expr {8 * $lane}] [expr {8 * $lane + 7}]]
    set first [expr {round($lane * [llength $others] / double($lanes))}]
    set last [expr {round(($lane + 1) * [llength $others] / double($lanes)) - 1}]
    lappend order {*}[lrange $others $first $last]
    if {$lane == $lanes / 2 - 1} {
        lappend order {*}$scan
    }
}

# PLACEMENT
# Each column gets two free tracks at least, so that every pin keeps an
# empty track beside it for access from M4.
set count [llength $order]
if {2 * $count > [llength $tracks]} {
    error "pins: $count columns need two free M5 tracks each, [llength $tracks] are free"
}
set south_y [expr {$pin_length / 2}]
set north_y [expr {$die_height - $pin_length / 2}]
set size [list [ord::dbu_to_microns $pin_width] [ord::dbu_to_microns $pin_length]]
place_pin -pin_name clk -layer M5 -pin_size $size \
    -location [list [ord::dbu_to_microns $clock_x] [ord::dbu_to_microns $south_y]]
for {set column 0} {$column < $count} {incr column} {
    lassign [lindex $order $column] south north
    set x [lindex $tracks [expr {int(($column + 0.5) * [llength $tracks] / $count)}]]
    place_pin -pin_name $south -layer M5 -pin_size $size \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $south_y]]
    if {$north ne ""} {
        place_pin -pin_name $north -layer M5 -pin_size $size \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $north_y]]
    }
}

# CHECK
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "pins: $name has no place"
    }
}
