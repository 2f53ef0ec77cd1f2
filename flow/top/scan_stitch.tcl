# STRIP SEGMENTS
# Chain k runs from scan_in[k] through chain k%4 of three tiles to
# scan_out[k]. The strip's scan flops join the chains behind the last
# tile, so that each scan_out port is driven from a strip flop near the
# south edge and not across the tile columns. The flops are ordered along
# the strip in slices 10 um wide, up one slice and down the next, and cut
# into 16 segments from west to east. Each segment goes to the chain whose
# last tile stands nearest it, and runs from east to west, towards the
# scan pins.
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

# Follows a net forward through buffers and inverters to the port that it
# reaches, if any. Timing-driven placement may have split such a net into
# several branches, so every branch is followed.
proc port_of {net} {
    set front [list $net]
    set seen {}
    while {[llength $front]} {
        set next {}
        foreach net $front {
            if {[dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            set bterms [$net getBTerms]
            if {[llength $bterms]} {
                return [lindex $bterms 0]
            }
            foreach iterm [$net getITerms] {
                set master [[$iterm getInst] getMaster]
                if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB|CKINV|CKBUF)} [$master getName]]} {
                    continue
                }
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set front $next
    }
    return ""
}

# The last tile of each chain: its scan_out pins reach a port, not another
# tile.
set tails {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ntd_tile"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[string match scan_out* [[$iterm getMTerm] getName]] && [port_of [$iterm getNet]] ne ""} {
            lappend tails [list [lindex [$inst getLocation] 0] $iterm]
        }
    }
}
if {[llength $tails] != 16} {
    error "scan stitch: found [llength $tails] chain ends on the tiles, expected 16"
}
set tails [lsort -integer -index 0 $tails]

set count [llength $flops]
set index 0
set listing [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $listing [format "%-14s %-14s %-14s %s" port last_tile tile_pin strip_flops]
foreach tail $tails {
    set tile_pin [lindex $tail 1]
    set first [expr {$index * $count / 16}]
    set last [expr {($index + 1) * $count / 16 - 1}]
    puts $listing [format "%-14s %-14s %-14s %d" [[port_of [$tile_pin getNet]] getName] \
        [[$tile_pin getInst] getName] [[$tile_pin getMTerm] getName] [expr {$last - $first + 1}]]
    set to_port [$tile_pin getNet]
    $tile_pin disconnect
    set from [odb::dbNet_create $block "scan_tile_out_$index"]
    $tile_pin connect $from
    foreach flop [lreverse [lrange $flops $first $last]] {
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

    # The last flop takes over the loads that led to the port.
    foreach iterm [$to_port getITerms] {
        $iterm disconnect
        $iterm connect $from
    }
    foreach bterm [$to_port getBTerms] {
        $bterm connect $from
    }
    odb::dbNet_destroy $to_port
    incr index
}

close $listing

# The tie that held the scan inputs has nothing left to drive.
odb::dbInst_destroy [$block findInst scan_tie]
odb::dbNet_destroy [$block findNet scan_tie]
puts "scan stitch: $count strip flops in 16 segments behind the tile chains"
