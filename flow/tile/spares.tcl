# SPARE CELLS
# 24 groups on a grid of six columns and four rows over the core (plan,
# Floorplan, Spare cells), each starting at its grid point, added after the
# die is sized so that the die stays as planned. Their flip-flops take the
# clock port's net, ahead of the tree, and scan_en.
source [file join [file dirname [info script]] .. spares.tcl]
set block [ord::get_db_block]
set core [$block getCoreArea]
set columns 6
set grid_rows 4
set clock [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_tie [$block findNet scan_tie]
set spares {}
for {set index 0} {$index < $columns * $grid_rows} {incr index} {
    set x [expr {[$core xMin] + int(($index % $columns + 0.5) * [$core dx] / $columns)}]
    set y [expr {[$core yMin] + int(($index / $columns + 0.5) * [$core dy] / $grid_rows)}]
    set row [spare_row_at $x $y {}]
    if {$row eq ""} {
        error "spares: no row for group $index at ($x, $y)"
    }
    lappend spares {*}[spare_group_create $index $row $x $clock $scan_enable $scan_tie]
}
spare_groups_fix $spares
spare_report $::env(REPORTS_DIR)/spares.txt $spares
