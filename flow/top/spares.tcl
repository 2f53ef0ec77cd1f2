# SPARE CELLS
# Groups stand on four lines across the strip, 10 um apart (plan,
# Floorplan, Spare cells). On each line every free span between SRAMs and
# keep-outs gets its share of groups, evenly spread, so that the column
# bases, the intake, the dispatch and the collector each have groups among
# their registers. Only over weight SRAM set 0, where the strip has no
# rows, do groups stand in the channel over the strip. Elsewhere the
# channel and the strip's top rows are left to the tiles' south pins, the
# row clocks and their repair buffers: with a line of groups in the
# channel, the clock of tile c2 r0 detoured 66 um through the strip
# (top-spare-1), and a line in the top rows took 95 um2 more of repair
# buffers and lifted the placed strip to 65.2%. They come after the
# strip's height is set, so the die stays as planned.
source [file join [file dirname [info script]] .. spares.tcl]
set block [ord::get_db_block]
set clock [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_tie [$block findNet scan_tie]
set group_width [spare_group_width]
set halo [ord::microns_to_dbu 1.0]

set avoid {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend avoid [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend avoid [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Free spans of the rows at height Y, clear of every box in AVOID.
proc free_spans {y avoid} {
    set block [ord::get_db_block]
    set spans {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] > $y || $y >= [$box yMax]} {
            continue
        }
        set pieces [list [list [$box xMin] [$box xMax]]]
        foreach area $avoid {
            lassign $area x1 y1 x2 y2
            if {[$box yMin] >= $y2 || [$box yMax] <= $y1} {
                continue
            }
            set cut {}
            foreach piece $pieces {
                lassign $piece left right
                if {$x1 > $left} {
                    lappend cut [list $left [expr {min($right, $x1)}]]
                }
                if {$x2 < $right} {
                    lappend cut [list [expr {max($left, $x2)}] $right]
                }
            }
            set pieces $cut
        }
        lappend spans {*}$pieces
    }
    return [lsort -integer -index 0 $spans]
}

set set0 [[$block findInst u_weight_store.u_set0.u_sram] getBBox]
set lines [list 6.0 16.0 26.0 36.0 [expr {[ord::dbu_to_microns $tile_base] - 4.0}]]
set steps {14.0 14.0 14.0 14.0 16.0}
set spares {}
set index 0
foreach line $lines step_um $steps {
    set y [ord::microns_to_dbu $line]
    set step [ord::microns_to_dbu $step_um]
    foreach span [free_spans $y $avoid] {
        lassign $span left right
        if {$y > [$set0 yMax] && $left >= [$set0 xMax]} {
            continue
        }
        set room [expr {$right - $left - $group_width}]
        if {$room < 0} {
            continue
        }
        set count [expr {$room / $step + 1}]
        for {set slot 0} {$slot < $count} {incr slot} {
            set x [expr {$left + int(($slot + 0.5) * ($right - $left) / $count) - $group_width / 2}]
            set x [expr {max($left, min($x, $right - $group_width))}]
            set row [spare_row_at $x $y $avoid]
            if {$row eq ""} {
                error "spares: no row for group $index at ($x, $y)"
            }
            lappend spares {*}[spare_group_create $index $row $x $clock $scan_enable $scan_tie]
            incr index
        }
    }
}
spare_groups_fix $spares
spare_report $::env(REPORTS_DIR)/spares.txt $spares
