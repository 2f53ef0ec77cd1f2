set corners {ss ff}
source [file join [file dirname [info script]] libraries.tcl]
set results $::env(RESULTS_DIR)
read_db $results/3_place.odb
read_sdc constraints/ntd_tile_func.sdc
source $platform/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set chains 4

# CHAIN ORDER
# The flops are split west to east into four stripes of equal count, one a
# chain. Each chain climbs the outer half of its stripe and comes down the
# half nearer the scan pins in the middle of the south edge, crossing each
# band of four rows in turn. It ends on the flop nearest those pins, and
# the long wire from the pins is left to the input buffer. The tile has no
# synchronizer, so any flop may end a chain.
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
}
set flops [lsort -real -index 1 $flops]
set die_middle [expr {[ord::dbu_to_microns [[$block getDieArea] xMax]] / 2}]
set band [expr {4 * [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]}]

proc serpentine {flops band upward eastward} {
    set rows {}
    foreach flop $flops {
        dict lappend rows [expr {int([lindex $flop 2] / $band)}] $flop
    }
    set bands [lsort -integer [dict keys $rows]]
    if {!$upward} {
        set bands [lreverse $bands]
    }
    set order {}
    set left [llength $bands]
    foreach row $bands {
        incr left -1
        set across [lsort -real -index 1 [dict get $rows $row]]
        if {($left % 2 == 0) != $eastward} {
            set across [lreverse $across]
        }
        lappend order {*}$across
    }
    return $order
}

set count [llength $flops]
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set stripe [lrange $flops $first $last]
    set half [expr {[llength $stripe] / 2}]
    set west [lrange $stripe 0 [expr {$half - 1}]]
    set east [lrange $stripe $half end]
    if {[lindex $stripe $half 1] < $die_middle} {
        lappend orders [concat [serpentine $west $band 1 1] [serpentine $east $band 0 1]]
    } else {
        lappend orders [concat [serpentine $east $band 1 0] [serpentine $west $band 0 0]]
    }
}

# STITCHING
# scan_in[k] gets an input buffer at its pin and feeds the first SI. Each
# SI takes the QN of the flop before it, so a chain inverts at every
# stage. The last QN drives a buffer beside its flop, which keeps the wire
# to the pins off a functional path, and that buffer drives the output
# buffer of scan_out[k], which held the constant 0 of the RTL until now.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set tie_net [$block findNet scan_tie]
$tie_net setDoNotTouch 0
set unused_ties [list $tie_net]
for {set chain 0} {$chain < $chains} {incr chain} {
    set input [$block findBTerm scan_in\[$chain\]]
    set input_net [$input getNet]
    set buffer [odb::dbInst_create $block $buffer_master scan_in_${chain}_buffer]
    set pin [$input getBBox]
    $buffer setLocation [$pin xMin] [[$block getCoreArea] yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input_net
    set net [odb::dbNet_create $block scan_in_${chain}_buffered]
    [$buffer findITerm Y] connect $net

    foreach flop [lindex $orders $chain] {
        set inst [lindex $flop 0]
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [$inst getName]_scan]
            [$inst findITerm QN] connect $net
        }
    }

    set buffer [odb::dbInst_create $block $buffer_master scan_out_${chain}_driver]
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block scan_out_${chain}_chain]
    [$buffer findITerm Y] connect $net

    set output_net [[$block findBTerm scan_out\[$chain\]] getNet]
    set output_buffer [[lindex [$output_net getITerms] 0] getInst]
    set buffer_input [$output_buffer findITerm A]
    set constant [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $net
    if {[lsearch -exact $unused_ties $constant] < 0} {
        lappend unused_ties $constant
    }
}

# TIES
# The scan tie and the tie behind the scan outputs have no loads left.
foreach net $unused_ties {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads > 0} continue
    foreach iterm [$net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
}

# SCAN ENABLE
# scan_en is held by case analysis in both modes, so the port buffers left
# it out; it gets its buffer here, ahead of the tree that repair made.
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_R -buffer_name scan_en_buffer -net_name scan_en_buffered

# CHECK
# Each chain is traced from its input pin to its output pin and must cross
# its own share of the flops, within 10% of the others.
set lengths {}
set listing [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $listing [format "%-6s %-7s %-45s %s" chain length first last]
for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findInst scan_in_${chain}_buffer] findITerm Y]
    set net [$net getNet]
    set length 0
    set first ""
    set last ""
    while {1} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
                set next [$iterm getInst]
            }
        }
        if {$next eq ""} break
        incr length
        if {$first eq ""} {
            set first [$next getName]
        }
        set last [$next getName]
        set net [[$next findITerm QN] getNet]
        if {$length > $count} {
            error "scan: chain $chain loops"
        }
    }
    set driver [$block findInst scan_out_${chain}_driver]
    set output_net [[$block findBTerm scan_out\[$chain\]] getNet]
    set output_buffer [[lindex [$output_net getITerms] 0] getInst]
    if {[[$driver findITerm A] getNet] ne $net
        || [[$output_buffer findITerm A] getNet] ne [[$driver findITerm Y] getNet]} {
        error "scan: chain $chain does not reach scan_out\[$chain\]"
    }
    lappend lengths $length
    puts $listing [format "%-6d %-7d %-45s %s" $chain $length $first $last]
}
close $listing
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {[tcl::mathop::+ {*}$lengths] != $count || $longest > 1.1 * $shortest} {
    error "scan: chains of $lengths flops for $count flops"
}
puts "scan: chains of $lengths flops"

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

# SAVE
estimate_parasitics -placement
set stage 3_scan
source [file join [file dirname [info script]] reports.tcl]
write_db $results/3_scan.odb
write_def $results/3_scan.def
