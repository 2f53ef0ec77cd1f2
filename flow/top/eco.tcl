set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set session $::env(ECO_SESSION)

# SESSIONS
# Each session loads a single corner, because with two the timer mixes
# their clock latencies. The routed database is timed at FF, repaired at
# SS (setup, slew, capacitance), at FF (hold) and twice at SS again, for
# what the hold cells took and for nets that came out of their first
# route over the slew limit. Repairs write 5_eco_work.
#
# VERIFICATION
# The result is then timed at FF and at SS against the constraints' own
# limits, without the repair margins: setup and hold in both modes, and
# every net's slew and load, so every net that a session made or changed
# among them. On top-record-4 a net that the last repair made came out of
# the router at 236.5 ps of slew with no session left to see it. A
# verification that finds a violation is followed by another repair at SS
# and at FF and a new verification, at most twice, and the stage then
# fails with the violations named. A clean verification renames
# 5_eco_work to 5_eco.
set rounds 2
set sessions {
    {check ff}
    {repair ss}
    {repair ff}
    {repair ss}
    {repair ss}
}
lappend sessions {verify ff} {verify ss}
for {set round 1} {$round <= $rounds} {incr round} {
    lappend sessions {repair ss} {repair ff} {verify ff} {verify ss}
}
if {$session < 1 || $session > [llength $sessions]} {
    error "eco: no session $session"
}
lassign [lindex $sessions [expr {$session - 1}]] step corner
set work $results/5_eco_work
set figures $reports/5_eco_figures.txt
set report $reports/5_eco.txt
file mkdir $reports
if {$session == 1} {
    file delete $work.odb $work.def $work.spef ${work}_ext.spef $figures $report $reports/5_eco_verdict.txt \
        {*}[glob -nocomplain $reports/5_eco_verify_*.txt]
}
set input [expr {[file exists $work.odb] ? $work : "$results/5_route"}]

# PARASITICS
# Every session times on the parasitics of the extractor that sign-off
# runs, with the kit's rules, written from the DEF by the make include
# after each stage that changes the wires (INPUT_ext.spef). The router's
# own extraction read 7.8% more wire capacitance and clocked the registers
# 8 ps earlier at FF, and sign-off then found hold and slews that the
# repair had not seen (timer-gap-1).
set parasitics ${input}_ext.spef
if {![file exists $parasitics]} {
    error "eco: no extracted parasitics $parasitics"
}

# Slack below these margins (ps) is repaired; sign-off's own bar is 0. The
# repair aims 5 ps further, because the new wires, once routed and
# extracted, took up to 4 ps of what it had gained on the old ones.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.0}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.0}]
# Data slews are held this share (%) under the constraints' limit, which
# the counts of slew misses in the report then stand against.
set slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 0.0}]
set aim 5.0

proc note {text} {
    set file [open $::report a]
    puts $file $text
    close $file
}

proc measure {label mode} {
    set values [dict create \
        setup_wns [format %.1f [worst_slack -max]] setup_tns [format %.1f [total_negative_slack -max]] \
        hold_wns [format %.1f [worst_slack -min]] hold_tns [format %.1f [total_negative_slack -min]] \
        slew [sta::max_slew_violation_count] cap [sta::max_capacitance_violation_count]]
    set file [open $::figures a]
    puts $file [list $::session $::corner $mode $label $values]
    close $file
    note [format "  %-6s %-5s setup %8s ps (tns %s), hold %8s ps (tns %s), slew %s, cap %s" \
        $label $mode {*}[dict values $values]]
    return $values
}

# TIMING
# The shift constraints are read first and the functional ones over them,
# which restate every constraint of the shared file and add a setup false
# path that the other order would leave in shift mode. Parasitics are read
# before each, so that the port delays count from the extracted clock
# arrival, and again after, since a load set later is timed wrongly until
# then.
read_db $input.odb
set corners [list $corner]
source [file join [file dirname [info script]] libraries.tcl]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
note "session $session: $step at [string toupper $corner] on [file tail $input].odb"
foreach mode {shift func} {
    read_spef $parasitics
    read_sdc constraints/ntd_top_$mode.sdc
    if {$slew_margin > 0 && $step ne "verify"} {
        set_max_transition [expr {200.0 * (1.0 - $slew_margin / 100.0)}] -data_path [get_clocks clk]
    }
    read_spef $parasitics
    set before($mode) [measure input $mode]
}

# DEAD BUFFER TREES
# Placement's setup repair can leave a tree of buffers and inverters whose
# root input has lost its net: top-route-7 kept 356 such cells under 13
# undriven roots, none of which reached a register, gate or port. Those
# trees are removed at the first repair at SS. A tree that reaches any
# other load is left in place and stops the stage.
proc dead_trees {} {
    set block [ord::get_db_block]
    set is_buffer {^(BUF|INV|HB|CKINV)}
    set dead {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        set input [$inst findITerm A]
        if {![regexp $is_buffer $master] || $input eq "NULL"} {
            continue
        }
        set net [$input getNet]
        if {$net ne "NULL"} {
            set driven [llength [$net getBTerms]]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driven 1
                }
            }
            if {$driven} {
                continue
            }
        }
        set todo [list $inst]
        while {[llength $todo]} {
            set cell [lindex $todo 0]
            set todo [lrange $todo 1 end]
            if {$cell in $dead} {
                continue
            }
            lappend dead $cell
            set output [[$cell findITerm Y] getNet]
            if {$output eq "NULL"} {
                continue
            }
            if {[llength [$output getBTerms]]} {
                error "eco: the undriven tree of [$inst getName] reaches a port"
            }
            foreach iterm [$output getITerms] {
                set load [$iterm getInst]
                if {$load eq $cell} {
                    continue
                }
                if {![regexp $is_buffer [[$load getMaster] getName]] || [[$iterm getMTerm] getName] ne "A"} {
                    error "eco: the undriven tree of [$inst getName] reaches [$load getName]"
                }
                lappend todo $load
            }
        }
    }
    return $dead
}
set dead [dead_trees]

# WHAT TO REPAIR
# Setup, slew and capacitance are repaired at SS and hold at FF, each when
# either mode misses.
set repairs {}
if {[llength $dead] && $session == 2} {
    lappend repairs dead
}
foreach mode {func shift} {
    if {$corner eq "ss"} {
        if {[dict get $before($mode) setup_wns] < $setup_margin} {
            lappend repairs setup
        }
        if {[dict get $before($mode) slew] + [dict get $before($mode) cap] > 0} {
            lappend repairs limits
        }
    } elseif {[dict get $before($mode) hold_wns] < $hold_margin} {
        lappend repairs hold
    }
}
set repairs [lsort -unique $repairs]

proc finish {} {
    set results $::results
    if {[file exists $::work.odb]} {
        file rename -force $::work.odb $results/5_eco.odb
        file rename -force ${::work}_ext.spef $results/5_eco.spef
        note "\n5_eco.odb holds the repaired database"
    } else {
        file copy -force $results/5_route.odb $results/5_eco.odb
        file copy -force $results/5_route_ext.spef $results/5_eco.spef
        # A copy keeps the date of its source, which make would take as out of date.
        file mtime $results/5_eco.odb [clock seconds]
        file mtime $results/5_eco.spef [clock seconds]
        note "\nnothing was repaired: 5_eco.odb is 5_route.odb unchanged"
    }

    # SUMMARY
    # Before is the input of the first session at each corner, after that
    # of the last two, which repair nothing.
    set file [open $::figures]
    set lines [split [string trim [read $file]] \n]
    close $file
    set table [dict create]
    foreach line $lines {
        lassign $line session corner mode label values
        if {$label ne "input"} {
            continue
        }
        set when [expr {$session <= 2 ? "before" : "after"}]
        if {$session >= 3 && $session < $::session - 1} {
            continue
        }
        dict for {name value} $values {
            dict set table $corner $mode $name $when $value
        }
    }
    note "\nsummary (ps, counts)          before     after"
    foreach {corner mode names} {ss func {setup_wns setup_tns slew cap} ss shift {setup_wns setup_tns slew cap}
                                 ff func {hold_wns hold_tns} ff shift {hold_wns hold_tns}} {
        foreach name $names {
            set row [dict get $table $corner $mode $name]
            note [format "  %-10s %-3s %-6s %9s %9s" $name $corner $mode [dict get $row before] [dict get $row after]]
        }
    }
}

# VERDICT
# A verification names what it finds in 5_eco_verify_CORNER.txt, with the
# pins and paths in 5_eco_verify_CORNER_paths.txt. The one at SS reads both
# corners' and writes 5_eco_verdict.txt: clean, or repair while rounds are
# left.
if {$step eq "verify"} {
    set found {}
    foreach mode {func shift} {
        foreach {name label} {setup_wns setup hold_wns hold} {
            if {[dict get $before($mode) $name] < 0} {
                lappend found "[string toupper $corner] $mode $label [dict get $before($mode) $name] ps"
            }
        }
        foreach name {slew cap} {
            if {[dict get $before($mode) $name] > 0} {
                lappend found "[string toupper $corner] $mode $name violations [dict get $before($mode) $name]"
            }
        }
    }
    set file [open $reports/5_eco_verify_$corner.txt w]
    puts -nonewline $file [join $found \n]
    close $file
    set paths $reports/5_eco_verify_${corner}_paths.txt
    report_check_types -max_slew -max_capacitance -violators > $paths
    report_checks -path_delay min_max -slack_max 0 -group_path_count 20 -format end >> $paths
    if {[llength $found]} {
        note "  violations: [join $found {, }]"
    } else {
        note "  no violation"
    }
    if {$corner eq "ff"} {
        exit
    }
    set left {}
    foreach other {ff ss} {
        set name $reports/5_eco_verify_$other.txt
        if {![file exists $name]} {
            error "eco: no verification at [string toupper $other] to read"
        }
        set file [open $name]
        set text [string trim [read $file]]
        close $file
        if {$text ne ""} {
            lappend left {*}[split $text \n]
        }
    }
    set verdict [open $reports/5_eco_verdict.txt w]
    if {![llength $left]} {
        puts $verdict clean
        close $verdict
        finish
        exit
    }
    puts $verdict repair
    close $verdict
    if {$session == [llength $sessions]} {
        set file [open $paths]
        set lines [lrange [split [read $file] \n] 0 30]
        close $file
        error "eco: violations left after $rounds further repairs: [join $left {; }]\n[join $lines \n]"
    }
    note "  a further repair follows"
    exit
}

if {$step eq "check" || ![llength $repairs]} {
    if {$step eq "repair"} {
        note "  nothing to repair"
    }
    exit
}
note "  repairs: [join $repairs {, }]"

# TILE HOPS
# As at routing, each straight M5 hop between facing tile pins is held as
# a special wire, which repair leaves alone and the router neither moves
# nor reroutes, and becomes a plain wire again afterwards.
set db [ord::get_db]
set block [ord::get_db_block]
set tile_master [$db findMaster ntd_tile]
set layer [[$db getTech] findLayer M5]
set half_width [expr {[$layer getWidth] / 2}]
set hops {}
foreach net [$block getNets] {
    set iterms [$net getITerms]
    if {[llength $iterms] != 2 || [llength [$net getBTerms]]} {
        continue
    }
    if {[[[lindex $iterms 0] getInst] getMaster] ne $tile_master || [[[lindex $iterms 1] getInst] getMaster] ne $tile_master} {
        continue
    }
    set ends [lsort -integer -index 1 [lmap iterm $iterms {
        set box [$iterm getBBox]
        list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$box yMin] [$box yMax]
    }]]
    lassign $ends lower upper
    if {[lindex $lower 0] != [lindex $upper 0] || [lindex $lower 3] > [lindex $upper 2]} {
        continue
    }
    set x [lindex $lower 0]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $net setSpecial
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire $layer [expr {$x - $half_width}] [expr {[lindex $lower 1] - $half_width}] \
        [expr {$x + $half_width}] [expr {[lindex $upper 1] + $half_width}] STRIPE
    lappend hops [list $net $x [lindex $lower 1] [lindex $upper 1]]
}
puts "tile hops held as special wires: [llength $hops]"

# SNAPSHOT
# Fill goes first. Each cell's master, place and pin nets are kept, so that
# the cells and nets which the repair changes can be found.
remove_fillers
proc cell_state {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend pins [[$iterm getMTerm] getName] [$net getName]
        }
    }
    list [[$inst getMaster] getName] [$inst getLocation] $pins [$inst getOrient]
}
set snapshot [dict create]
foreach inst [$block getInsts] {
    dict set snapshot [$inst getName] [cell_state $inst]
}

# REPAIR
if {"dead" in $repairs} {
    set nets {}
    foreach inst $dead {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                lappend nets [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
    foreach net [lsort -unique $nets] {
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
        }
    }
    note "  removed [llength $dead] cells of undriven buffer trees"
}

# As at routing, scan_en is free for the design rules and hold, and held
# at 0 for setup.
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
# Only nets over their limits are repaired, at the limits, and the later
# sessions at SS take up any that the new wires leave over. With a 10%
# margin the repair also took on the 30 nets of top-route-10 that lay
# within 10% of their limits, shrank some of their loads, and its new
# wires through the strip's crowded top edge left 11 slews over the limit
# and setup at -2.8 ps, from one slew over and +19.6 ps.
if {"limits" in $repairs} {
    repair_design
}
set_case_analysis 0 [get_ports scan_en]
# Buffers for the limits can cost setup, which is repaired after them at
# SS whatever the session found.
if {$corner eq "ss"} {
    repair_timing -setup -setup_margin [expr {$setup_margin + $aim}]
}
unset_case_analysis [get_ports scan_en]
if {"hold" in $repairs} {
    repair_timing -hold -hold_margin [expr {$hold_margin + $aim}]
}
set_case_analysis 0 [get_ports scan_en]

# LEGALIZE
# Cells that keep their master go back to where they stood, in their
# orientation, since repair moves some to make room, and are locked, so
# that only new and resized cells move. A cell that went back to its
# place in the orientation of another row shorted its supply rails.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $snapshot $name]} {
        continue
    }
    lassign [dict get $snapshot $name] master location - orient
    if {$master eq [[$inst getMaster] getName]} {
        $inst setOrient $orient
        $inst setLocation {*}$location
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# CHANGES
set added {}
set resized {}
set moved {}
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    lassign [cell_state $inst] master location pins
    if {![dict exists $snapshot $name]} {
        lappend added "$name $master"
    } else {
        lassign [dict get $snapshot $name] old_master old_location old_pins
        if {$master eq $old_master && $location eq $old_location && $pins eq $old_pins} {
            dict unset snapshot $name
            continue
        }
        if {$master ne $old_master} {
            lappend resized "$name $old_master $master"
        } elseif {$location ne $old_location} {
            lappend moved $name
        }
        foreach {pin net} $old_pins {
            dict set touched $net 1
        }
        dict unset snapshot $name
    }
    foreach {pin net} $pins {
        dict set touched $net 1
    }
}
set removed {}
dict for {name state} $snapshot {
    lappend removed "$name [lindex $state 0]"
    foreach {pin net} [lindex $state 2] {
        dict set touched $net 1
    }
}

# REROUTE
# Each net whose pins changed or moved loses its wires and is routed anew.
set rerouted {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend rerouted $name
}
global_route -end_incremental -congestion_report_file $reports/5_eco_congestion.rpt
# A call that ends with violations left is taken up again from its own
# wires while each call lowers the count, as at routing.
set route_options {-bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64}
proc violations_left {report} {
    set drc [open $report]
    set count [regexp -all -line {^violation type} [read $drc]]
    close $drc
    return $count
}
detailed_route -output_drc $reports/5_eco_drc.rpt {*}$route_options
set left [violations_left $reports/5_eco_drc.rpt]
set calls 1
while {$left > 0 && $calls < 5} {
    detailed_route -output_drc $reports/5_eco_drc.rpt {*}$route_options
    set before_call $left
    set left [violations_left $reports/5_eco_drc.rpt]
    incr calls
    puts "detailed route call $calls: $left violations left"
    if {$left >= $before_call} {
        break
    }
}
if {$left > 0} {
    write_db $results/5_eco_failed.odb
    error "eco: $left routing violations left after $calls detailed route calls"
}

# FILL
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# TILE HOPS
set bent {}
foreach hop $hops {
    lassign $hop net x y1 y2
    set boxes [concat {*}[lmap swire [$net getSWires] {$swire getWires}]]
    set box [lindex $boxes 0]
    if {[llength $boxes] != 1 || [$box xMin] != $x - $half_width || [$box xMax] != $x + $half_width} {
        lappend bent [$net getName]
        continue
    }
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath $layer ROUTED
    $encoder addPoint $x $y1
    $encoder addPoint $x $y2
    $encoder end
}
if {[llength $bent]} {
    write_db $results/5_eco_failed.odb
    error "eco: [llength $bent] tile hops are no longer one straight M5 wire, such as [lindex $bent 0]"
}
drt::check_drc -output_file $reports/5_eco_checker.rpt
check_antennas -report_file $reports/5_eco_antennas.rpt

# SAVE
# The database and its DEF are written before extraction, which would
# drop the router's patches. The router's own extraction gives this
# report's output figures only, and the next session reads the parasitics
# that the make include extracts from the DEF.
write_db $work.odb
write_def $work.def
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $work.spef
read_spef $work.spef
measure output func

note "  cells added [llength $added], resized [llength $resized], removed [llength $removed], moved [llength $moved], nets rerouted [llength $rerouted]"
foreach {title items} [list added $added resized $resized removed $removed moved $moved rerouted $rerouted] {
    foreach item $items {
        note "    $title $item"
    }
}
