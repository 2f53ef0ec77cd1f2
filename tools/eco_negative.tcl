# BAD ROUTED TILE
# On the worst setup path at SS that holds a buffer, each buffer becomes
# the smallest RVT buffer, and every cell and net is made untouchable, so
# that no repair can mend the path. The tile's ECO must then stop with the
# violation named.
set corners {ss}
source flow/tile/libraries.tcl
read_db $::env(LAYOUT_IN)/5_route.odb
read_sdc constraints/ntd_tile_func.sdc
read_spef $::env(LAYOUT_IN)/5_route.spef
set weak [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set count 0
foreach path [find_timing_paths -path_delay max -group_path_count 50] {
    foreach point [$path points] {
        set pin [sta::sta_to_db_pin [$point pin]]
        if {$pin eq "NULL" || [$pin getInst] eq "NULL"} {
            continue
        }
        set inst [$pin getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            $inst swapMaster $weak
            incr count
        }
    }
    if {$count} {
        break
    }
}
if {!$count} {
    error "eco negative: no buffer on the 50 worst paths"
}
foreach inst [[ord::get_db_block] getInsts] {
    $inst setDoNotTouch 1
}
foreach net [[ord::get_db_block] getNets] {
    $net setDoNotTouch 1
}
puts "buffers weakened: $count"
write_db $::env(LAYOUT_OUT)/5_route.odb
file copy -force $::env(LAYOUT_IN)/5_route.spef $::env(LAYOUT_OUT)/5_route.spef
