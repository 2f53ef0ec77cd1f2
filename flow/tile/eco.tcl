set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set session $::env(ECO_SESSION)

# SESSIONS
# Each session loads a single corner, because with two the timer mixes
# their clock latencies. The routed database is timed at FF, repaired at
# SS (setup, slew, capacitance), at FF (hold) and at SS again for what the
# hold cells took. Repairs write 5_eco_work.
#
# VERIFICATION
# The result is then timed at FF and at SS against the constraints' own
# limits, without the repair margins: setup and hold in both modes, and
# every net's slew and load, so every net that a session made or changed
# among them. A verification that finds a violation is followed by
# another repair at SS and at FF and a new verification, at most twice,
# and the stage then fails with the violations named. A clean
# verification renames 5_eco_work to 5_eco.
set rounds 2
set sessions {
    {check ff}
    {repair ss}
    {repair ff}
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
    file delete $work.odb $work.spef $figures $report $reports/5_eco_verdict.txt \
        {*}[glob -nocomplain $reports/5_eco_verify_*.txt]
}
set input [expr {[file exists $work.odb] ? $work : "$results/5_route"}]

# Slack below these margins (ps) is repaired; sign-off's own bar is 0. The
# repair aims 5 ps further, and 5% inside the slew and load limits,
# because the new wires, once routed and extracted, took up to 4 ps of
# what it had gained on the old ones and left slews just over the limit.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.0}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.0}]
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
# which restate every constraint of the shared file. Parasitics are read
# before each, so that the port delays count from the extracted clock
# arrival, and again after, since a load set later is timed wrongly until
# then.
set corners [list $corner]
source [file join [file dirname [info script]] libraries.tcl]
read_db $input.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
note "session $session: $step at [string toupper $corner] on [file tail $input].odb"
foreach mode {shift func} {
    read_spef $input.spef
    read_sdc constraints/ntd_tile_$mode.sdc
    read_spef $input.spef
    set before($mode) [measure input $mode]
}

# WHAT TO REPAIR
# Setup, slew and capacitance are repaired at SS and hold at FF, each when
# either mode misses.
set repairs {}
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
        file rename -force $::work.spef $results/5_eco.spef
        note "\n5_eco.odb holds the repaired database"
    } else {
        file copy -force $results/5_route.odb $results/5_eco.odb
        file copy -force $results/5_route.spef $results/5_eco.spef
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

# SNAPSHOT
# Fill goes first. Each cell's master, place and pin nets are kept, so that
# the cells and nets which the repair changes can be found.
remove_fillers
set block [ord::get_db_block]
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
# As at routing, scan_en is free while repairing, so that the shift paths
# are repaired with the functional ones.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.3
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
if {"limits" in $repairs} {
    repair_design -slew_margin 5 -cap_margin 5
}
# Buffers for the limits can cost setup, which is repaired after them at
# SS whatever the session found.
if {$corner eq "ss"} {
    repair_timing -setup -setup_margin [expr {$setup_margin + $aim}]
}
if {"hold" in $repairs} {
    repair_timing -hold -hold_margin [expr {$hold_margin + $aim}]
}
set_case_analysis 0 [get_ports scan_en]

# LEGALIZE
# Cells that keep their master go back to where they stood, in their
# orientation, since repair moves some to make room, and are locked, so
# that only new and resized cells move. At the top, a cell that went back
# to its place in the orientation of another row shorted its supply rails.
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
detailed_route \
    -output_drc $reports/5_eco_drc.rpt \
    -bottom_routing_layer M2 \
    -top_routing_layer M6 \
    -droute_end_iter 64
set drc [open $reports/5_eco_drc.rpt]
set violations [regexp -all -line {^violation type} [read $drc]]
close $drc
if {$violations} {
    write_db $results/5_eco_failed.odb
    error "eco: $violations routing violations left"
}

# FILL
filler_placement {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL \
    FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
drt::check_drc -output_file $reports/5_eco_checker.rpt
check_antennas -report_file $reports/5_eco_antennas.rpt

# SAVE
# The database is written before extraction, which would drop the
# router's patches.
write_db $work.odb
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
