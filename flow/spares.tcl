# SPARE GROUPS
# Procedures shared by both levels' floorplans (plan, Floorplan, Spare
# cells). A group is 13 RVT cells side by side in one row: two NAND2, two
# NOR2, two INV, a BUF, an AO22, an OA22, an XOR2, two scan flip-flops and
# the tie that holds every input of the group low. Cells are named
# spare_<group>_<kind> and the tie's net spare_<group>_low, so that the
# metal-only ECO finds them by name.

set spare_kinds {
    tie    TIELOx1_ASAP7_75t_R
    nand_0 NAND2x1_ASAP7_75t_R
    nand_1 NAND2x1_ASAP7_75t_R
    nor_0  NOR2x1_ASAP7_75t_R
    nor_1  NOR2x1_ASAP7_75t_R
    inv_0  INVx2_ASAP7_75t_R
    inv_1  INVx2_ASAP7_75t_R
    buf    BUFx2_ASAP7_75t_R
    ao22   AO22x1_ASAP7_75t_R
    oa22   OA22x2_ASAP7_75t_R
    xor    XOR2x1_ASAP7_75t_R
    flop_0 SDFHx1_ASAP7_75t_R
    flop_1 SDFHx1_ASAP7_75t_R
}

# Width of one group in database units.
proc spare_group_width {} {
    set db [ord::get_db]
    set width 0
    foreach {kind master} $::spare_kinds {
        incr width [[$db findMaster $master] getWidth]
    }
    return $width
}

# Creates group INDEX with its cells side by side from the site at or
# west of X in ROW, stepping over taps and end caps. The flip-flops take CLOCK, SE on SCAN_ENABLE and
# SI on SCAN_TIE, which the scan stitching later rewires into a chain; D
# and every logic input take the group's tie. Outputs stay unconnected.
proc spare_group_create {index row x clock scan_enable scan_tie} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set cursor [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
    set fixed {}
    foreach inst [$block getInsts] {
        if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
            set cell [$inst getBBox]
            if {[$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]} {
                lappend fixed [list [$cell xMin] [$cell xMax]]
            }
        }
    }
    set tie_net [odb::dbNet_create $block spare_${index}_low]
    set cells {}
    foreach {kind master_name} $::spare_kinds {
        set master [$db findMaster $master_name]
        set moved 1
        while {$moved} {
            set moved 0
            foreach span $fixed {
                lassign $span left right
                if {$cursor < $right && $cursor + [$master getWidth] > $left} {
                    set cursor $right
                    set moved 1
                }
            }
        }
        if {$cursor + [$master getWidth] > [$box xMax]} {
            error "spares: group $index runs off its row"
        }
        set inst [odb::dbInst_create $block $master spare_${index}_$kind]
        $inst setOrient [$row getOrient]
        $inst setLocation $cursor [$box yMin]
        $inst setPlacementStatus PLACED
        set cursor [expr {$cursor + [$master getWidth]}]
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isOutputSignal]} {
                if {$kind eq "tie"} {
                    $iterm connect $tie_net
                }
                continue
            }
            if {![$iterm isInputSignal]} {
                continue
            }
            switch -- $pin {
                CLK {$iterm connect $clock}
                SE {$iterm connect $scan_enable}
                SI {$iterm connect $scan_tie}
                default {$iterm connect $tie_net}
            }
        }
        lappend cells $inst
    }
    return $cells
}

# Finds the row under (X, Y) whose free span from X holds a whole group,
# clear of every box in AVOID ({x1 y1 x2 y2} in database units). Returns
# {} where there is none.
proc spare_row_at {x y avoid} {
    set block [ord::get_db_block]
    set width [spare_group_width]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] > $y || $y >= [$box yMax] || [$box xMin] > $x || $x + $width > [$box xMax]} {
            continue
        }
        foreach area $avoid {
            lassign $area x1 y1 x2 y2
            if {$x < $x2 && $x + $width > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
                return {}
            }
        }
        return $row
    }
    return {}
}

# Fixes the groups, and keeps the logic cells, the ties and their nets
# from repair. The flip-flops stay open to the scan stitching and the tree
# builder, which stops on an untouchable sink. The legalizer is not run
# here: with the netlist still unplaced it swept the groups together.
proc spare_groups_fix {cells} {
    set block [ord::get_db_block]
    foreach inst $cells {
        $inst setPlacementStatus FIRM
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }
    foreach net [$block getNets] {
        if {[string match spare_*_low [$net getName]]} {
            $net setDoNotTouch 1
        }
    }
}

# Writes the count by kind and the spares' cell area to FILE.
proc spare_report {file cells} {
    set counts [dict create]
    set area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        dict incr counts [$master getName]
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    set out [open $file w]
    puts $out [format "%-22s %s" cell count]
    dict for {name count} [lsort -stride 2 -index 0 $counts] {
        puts $out [format "%-22s %d" $name $count]
    }
    puts $out [format "%-22s %d" total [llength $cells]]
    puts $out [format "area_um2 %.3f" $area]
    close $out
    puts "spare cells: [llength $cells] cells, [format %.3f $area] um2"
}
