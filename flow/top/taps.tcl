# ROW TAPS
# Taps every 25 um keep each cell within the kit's 30 um of one. Row ends
# take the same cell as end caps. Rows stop 1.08 um beside the macros and
# two rows above and below them.
set tap_name TAPCELL_ASAP7_75t_R
tapcell \
    -tapcell_master $tap_name \
    -endcap_master $tap_name \
    -distance 25 \
    -halo_width_x 1.08 \
    -halo_width_y 0.54

# SHORT ROWS
# The tap command puts no taps of its own into rows under 14 um beside
# macros: those in the vertical channels, at the channel crossings and
# beside the SRAMs. There the end caps, which are tap cells, serve. A row
# that still has no tap cell gets one at both ends and one every 25 um
# between.
set tap [$db findMaster $tap_name]
set tap_width [$tap getWidth]
set tapped {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap} {
        dict lappend tapped [lindex [$inst getLocation] 1] [lindex [$inst getLocation] 0]
    }
}
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set covered 0
    if {[dict exists $tapped [$box yMin]]} {
        foreach x [dict get $tapped [$box yMin]] {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                set covered 1
                break
            }
        }
    }
    if {$covered} {
        continue
    }
    set spacing [$row getSpacing]
    set last [expr {[$box xMax] - $tap_width}]
    set step [expr {([ord::microns_to_dbu 25.0] / $spacing) * $spacing}]
    set places [list [$box xMin]]
    for {set x [expr {[$box xMin] + $step}]} {$x < $last - $step / 2} {incr x $step} {
        lappend places $x
    }
    if {$last > [$box xMin]} {
        lappend places $last
    }
    foreach x $places {
        set inst [odb::dbInst_create $block $tap "TAP_SHORT_$added"]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus LOCKED
        incr added
    }
}
puts "taps added in short rows: $added"
