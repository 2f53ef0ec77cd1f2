set results $::env(RESULTS_DIR)
read_db $results/6_final.odb
set corners {ss}
source [file join [file dirname [info script]] libraries.tcl]
set block [ord::get_db_block]

# LAYOUT VIEW
# Every layer in use is closed over the die, so the chip routes across the
# block on its own layers above M9 alone. The notch is no part of the
# block: the closures are cut back to the L shape around it, and the
# request and fill pins on M7 stay open along its lower edge.
file mkdir $results/abstract
set view $results/abstract/ntd_top.lef
write_abstract_lef -bloat_occupied_layers $view.full

# The notch is the box that the floorplan closed on M1 up to the die's
# north-east corner.
set die [$block getDieArea]
set notch ""
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M1" && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        set notch [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    }
}
if {$notch eq ""} {
    error "abstract: no notch found"
}
lassign $notch notch_x notch_y

set full [open $view.full]
set lef [open $view w]
set in_obstructions 0
while {[gets $full line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstructions 1
    } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
        set in_obstructions 0
    }
    if {!$in_obstructions || ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
        puts $lef $line
        continue
    }
    if {$y1 < $notch_y} {
        puts $lef [format "%sRECT %s %s %s %s ;" $indent $x1 $y1 $x2 [expr {min($y2, $notch_y)}]]
    }
    if {$x1 < $notch_x && $y2 > $notch_y} {
        puts $lef [format "%sRECT %s %s %s %s ;" $indent $x1 [expr {max($y1, $notch_y)}] [expr {min($x2, $notch_x)}] $y2]
    }
}
close $full
close $lef
file delete $view.full
