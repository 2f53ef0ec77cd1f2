# STRIP SEGMENTS
# Chain k runs from scan_in[k] through chain k%4 of three tiles to
# scan_out[k]. The strip's scan flops join the chains ahead of the first
# tile: they are ordered along the strip in slices 10 um wide, up one slice
# and down the next, and cut into 16 segments from west to east. Each
# segment goes to the chain whose first tile stands nearest it.
set block [ord::get_db_block]
set slice [ord::microns_to_dbu 10.0]
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        set column [expr {$x / $slice}]
        set rank [expr {$column % 2 ? -$y : $y}]
        lappend flops [list $column $rank $inst]
    }
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]

# Follows a net back through buffers and inverters to what drives it.
proc driver_of {net} {
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return [lindex [$net getBTerms] 0]
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            return $driver
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
}

# The first tile of each chain: its scan_in pins are fed from a port, not
# by another tile.
set heads {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ntd_tile"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![string match scan_in* [[$iterm getMTerm] getName]]} {
            continue
        }
        set driver [driver_of [$iterm getNet]]
        if {[string match *dbBTerm* $driver]} {
            lappend heads [list [lindex [$inst getLocation] 0] $iterm]
        }
    }
}
if {[llength $heads] != 16} {
    error "scan stitch: found [llength $heads] chain heads on the tiles, expected 16"
}
set heads [lsort -integer -index 0 $heads]

set count [llength $flops]
set index 0
foreach head $heads {
    set tile_pin [lindex $head 1]
    set first [expr {$index * $count / 16}]
    set last [expr {($index + 1) * $count / 16 - 1}]
    set from [$tile_pin getNet]
    $tile_pin disconnect
    foreach flop [lrange $flops $first $last] {
        set inst [lindex $flop 2]
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $from
        set output [$inst findITerm QN]
        set from [$output getNet]
        if {$from eq "NULL"} {
            set from [odb::dbNet_create $block "scan_link_[$inst getName]"]
            $output connect $from
        }
    }
    $tile_pin connect $from
    incr index
}

# The tie that held the scan inputs has nothing left to drive.
odb::dbInst_destroy [$block findInst scan_tie]
odb::dbNet_destroy [$block findNet scan_tie]
puts "scan stitch: $count strip flops in 16 segments ahead of the tile chains"
