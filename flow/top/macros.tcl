# Cuts the rows inside a box, in database units, keeping whole sites on
# either side, and closes the box to placement. Pieces under 20 sites are
# dropped, since neither a tap nor the grid's straps would reach them.
proc clear_box {x1 y1 x2 y2} {
    set block [ord::get_db_block]
    set least 20
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $y2 || [$box yMax] <= $y1 || [$box xMin] >= $x2 || [$box xMax] <= $x1} {
            continue
        }
        set name [$row getName]
        set site [$row getSite]
        set orient [$row getOrient]
        set spacing [$row getSpacing]
        set left [$box xMin]
        set right [$box xMax]
        set y [$box yMin]
        odb::dbRow_destroy $row
        set sites [expr {($x1 - $left) / $spacing}]
        if {$sites >= $least} {
            odb::dbRow_create $block ${name}_west $site $left $y $orient HORIZONTAL $sites $spacing
        }
        set start [expr {$left + (($x2 - $left + $spacing - 1) / $spacing) * $spacing}]
        set sites [expr {($right - $start) / $spacing}]
        if {$sites >= $least} {
            odb::dbRow_create $block ${name}_east $site $start $y $orient HORIZONTAL $sites $spacing
        }
    }
    odb::dbBlockage_create $block $x1 $y1 $x2 $y2
}

# NOTCH
# Every routing layer is closed over the notch, so that neither signals
# nor the power grid enter it. On M7 the closure starts 0.1 um higher,
# clear of the end-of-line spacing of the pins on its lower edge. The row
# just below the notch goes too, since its upper rail would run along the
# closed edge.
lassign $notch notch_x1 notch_y1 notch_x2 notch_y2
clear_box $notch_x1 [expr {$notch_y1 - $row_height}] $notch_x2 $notch_y2
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    if {[$layer getName] eq "M7"} {
        set bottom [expr {$notch_y1 + [ord::microns_to_dbu 0.1]}]
    } else {
        set bottom $notch_y1
    }
    odb::dbObstruction_create $block $layer $notch_x1 $bottom $notch_x2 $notch_y2
}

# TILE COLUMNS
# Each tile passes the reset north from rst_out_n to the next tile's
# rst_in_n, so those nets give the columns, base first. The two long
# columns go west as c0 and c1, the short ones east as c2 and c3, each
# pair in the order of its base tiles' names.
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ntd_tile"} {
        lappend tiles $inst
        set above([$inst getName]) {}
    }
}
set fed {}
foreach inst $tiles {
    set net [[$inst findITerm rst_out_n] getNet]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "rst_in_n" && [[[$iterm getInst] getMaster] getName] eq "ntd_tile"} {
            set above([$inst getName]) [$iterm getInst]
            lappend fed [[$iterm getInst] getName]
        }
    }
}
set columns {}
foreach inst [lsort -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $tiles] {
    if {[$inst getName] in $fed} {
        continue
    }
    set column [list $inst]
    while {[llength $above([[lindex $column end] getName])]} {
        lappend column $above([[lindex $column end] getName])
    }
    lappend columns $column
}
set columns [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $columns]
if {[lmap column $columns {llength $column}] ne {4 4 2 2}} {
    error "expected tile columns of 4, 4, 2 and 2 tiles, found [lmap column $columns {llength $column}]"
}

# TILES
# Every tile is R0, so the pins of a column line up and each hop is a
# straight M5 wire across its channel.
set index 0
foreach column $columns {
    set x [expr {$index * ($tile_width + $channel_x)}]
    set row 0
    foreach inst $column {
        set y [expr {$tile_base + $row * $row_pitch}]
        place_macro -macro_name [$inst getName] -orientation R0 \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        $inst setPlacementStatus FIRM
        puts "c$index r$row [$inst getName]"
        incr row
    }
    incr index
}

# HOP CHANNELS
# Between two tiles of a column the hop wires fill the channel across the
# span of the tile's bus pins. No cell stands there, so clock, tap and
# repeater cells go where the channels cross.
set span_left $tile_width
set span_right 0
foreach mterm [$tile getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
        continue
    }
    set box [$mterm getBBox]
    set span_left [expr {min($span_left, [$box xMin])}]
    set span_right [expr {max($span_right, [$box xMax])}]
}
set margin [ord::microns_to_dbu 1.0]
set hop_channels {}
foreach column $columns {
    foreach inst [lrange $column 0 end-1] {
        set box [$inst getBBox]
        set hop_channel [list [expr {[$box xMin] + $span_left - $margin}] [$box yMax] \
            [expr {[$box xMin] + $span_right + $margin}] [expr {[$box yMax] + $channel_y}]]
        clear_box {*}$hop_channel
        lappend hop_channels $hop_channel
    }
}

# NORTH CHANNEL
# Over the long columns the channel along the north edge, and the half
# channel between c1 and the notch, carry wires only.
clear_box 0 [expr {$die_height - $channel_y}] $notch_x1 $die_height
clear_box [expr {2 * $tile_width + $channel_x}] $notch_y1 $notch_x1 $die_height

# LOGIC IN THE STRIP
# The strip's logic stays in the strip and the channel over it. A soft
# blockage keeps it out of the channels between the tiles, where only the
# port buffers, repeaters and clock buffers that repair places may stand.
set blockage [odb::dbBlockage_create $block 0 $tile_base $die_width $die_height]
$blockage setSoft

# SRAMS
# All SRAM pins lie on one vertical edge, so every SRAM is R0 (pins west)
# or MY (pins east), and each pair faces a logic gap between them. From
# the east edge: three latent buffer pairs under the short columns, their
# backs 1.08 um apart, since the SRAMs' supply pins on M4 reach their back
# edges and would break the M4 spacing rule against each other. The weight
# store pair stands at the west edge, under c0, with the row register
# between them, and the row trunk runs east from there. Only M6 runs east
# and west over a weight SRAM, which fills the strip's height: in the
# middle of the strip it would stand across all the traffic between the
# west logic and the east columns, more than M6 and the channel above can
# carry.
set gap [round_up [ord::microns_to_dbu 20.0] $site_width]
set back [round_up [ord::microns_to_dbu 1.08] $site_width]
set keepout [ord::microns_to_dbu 2.16]
set latent {}
set weight {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram_256x64 {
            lappend latent [$inst getName]
        }
        fakeram7_64x256 {
            lappend weight [$inst getName]
        }
    }
}
if {[llength $latent] != 6 || [llength $weight] != 2} {
    error "expected 6 latent and 2 weight SRAMs, found [llength $latent] and [llength $weight]"
}
set pairs {}
foreach {west east} [lsort -dictionary $latent] {
    set pairs [linsert $pairs 0 [list $west $east]]
}
set cursor $die_width
foreach pair $pairs {
    lassign $pair west east
    set width [[[$block findInst $east] getMaster] getWidth]
    set x [expr {(($cursor - $width) / $site_width) * $site_width}]
    place_macro -macro_name $east -orientation R0 -location [list [ord::dbu_to_microns $x] 0]
    set cursor [expr {$x - $gap}]
    set width [[[$block findInst $west] getMaster] getWidth]
    set x [expr {(($cursor - $width) / $site_width) * $site_width}]
    place_macro -macro_name $west -orientation MY -location [list [ord::dbu_to_microns $x] 0]
    set cursor [expr {$x - $back}]
    puts "SRAM pair $west (MY) and $east (R0)"
}
lassign [lsort -dictionary $weight] west east
place_macro -macro_name $west -orientation MY -location {0 0}
set width [[[$block findInst $west] getMaster] getWidth]
set x [round_up [expr {$width + $gap}] $site_width]
place_macro -macro_name $east -orientation R0 -location [list [ord::dbu_to_microns $x] 0]
puts "SRAM pair $west (MY) and $east (R0)"

# KEEP-OUTS
# Cells keep clear of the SRAMs' pin edges, so the router can reach the
# dense M4 pins there. The rows are cut back, so that the end caps stand
# outside the keep-out.
foreach name [concat $latent $weight] {
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        clear_box [$box xMax] [$box yMin] [expr {[$box xMax] + $keepout}] [$box yMax]
    } else {
        clear_box [expr {[$box xMin] - $keepout}] [$box yMin] [$box xMin] [$box yMax]
    }
}

# CORRIDOR OVER WEIGHT SET 1
# Set 1 closes M1 to M4 from the strip's foot to 0.7 um under the channel,
# so every wire between the weight store and the columns to the east runs
# in the 8.8 um under tile c0 r0 or on M6 over the SRAM. With cells there,
# M4 ran at up to 88% of its tracks and the router took a repaired net
# 143 um round an 18 um box (top-record-4). The channel over set 1 gets
# no rows and carries wires only.
set set1 [[$block findInst $east] getBBox]
clear_box [$set1 xMin] [$set1 yMax] [$set1 xMax] $tile_base
