# SETTINGS
# Run as laypnr -threads 4 -exit tools/timer_gap.tcl from the repository,
# with PLATFORM_DIR and TILE_ABSTRACT_DIR as in tools/top.mk. GAP_CHANGE
# names the one setting that differs from the ECO's own session.
set build $::env(GAP_BUILD)
set corner $::env(GAP_CORNER)
set out $::env(GAP_OUT)
set change [expr {[info exists ::env(GAP_CHANGE)] ? $::env(GAP_CHANGE) : "none"}]
set spef [expr {[info exists ::env(GAP_SPEF)] ? $::env(GAP_SPEF) : "$build/ntd_top/6_final.spef"}]
set constraints [expr {[info exists ::env(GAP_CONSTRAINTS)] ? $::env(GAP_CONSTRAINTS) : "constraints"}]
set known {none signoff_reference spef_after spef_before no_wire_rc func_alone}
if {$change ni $known} {
    error "timer_gap: unknown change $change, not one of $known"
}
file mkdir $out

proc write_table {name header rows} {
    set file [open [file join $::out $name] w]
    puts $file [join $header \t]
    foreach row $rows {
        puts $file [join $row \t]
    }
    close $file
}

proc note {text} {
    puts $text
    set file [open [file join $::out session.txt] a]
    puts $file $text
    close $file
}

# SESSION
# As in the ECO: one corner, the shift constraints and then the functional
# ones over them, parasitics read before and after each.
read_db $build/ntd_top/6_final.odb
set corners [list $corner]
source flow/top/libraries.tcl
source $platform/setRC.tcl
if {$change ne "no_wire_rc"} {
    set_wire_rc -clock -layer M5
}
set ::clock_tree_built 1
note "change $change, corner $corner, parasitics $spef"

# The sign-off's reference register is taken by name from its sta.tsv and
# set before the constraints, which then skip their own mean.
if {$change eq "signoff_reference"} {
    set ::port_reference_pin $::env(GAP_REFERENCE_PIN)
}

# MEASURES
proc reference_pin {} {
    set at [lsearch $::outside -reference_pin]
    if {$at < 0} {
        return ""
    }
    return [lindex $::outside [expr {$at + 1}]]
}

proc measure {mode} {
    set reference [reference_pin]
    if {$reference ne ""} {
        note [format "%s reference %s, clock arrival early %.2f late %.2f ps" $mode [get_full_name $reference] \
            [get_property $reference arrival_min_rise] [get_property $reference arrival_max_rise]]
    }
    note [format "%s worst hold %.2f ps, worst setup %.2f ps, slew misses %d" $mode \
        [worst_slack -min] [worst_slack -max] [sta::max_slew_violation_count]]

    set rows {}
    foreach pin [sta::endpoints] {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && abs($slack) < 1e29} {
            lappend rows [list [get_full_name $pin] [format %.3f $slack]]
        }
    }
    write_table hold_$mode.tsv {endpoint slack_ps} $rows

    set rows {}
    foreach path [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1] {
        lappend rows [list [get_full_name [get_property $path endpoint]] \
            [get_full_name [get_property $path startpoint]] [format %.3f [get_property $path slack]]]
    }
    write_table hold_worst_$mode.tsv {endpoint startpoint slack_ps} $rows

    # Full paths for the endpoints named in GAP_PATHS, one a line.
    if {[info exists ::env(GAP_PATHS)]} {
        set file [open $::env(GAP_PATHS)]
        set endpoints [split [string trim [read $file]] \n]
        close $file
        set report [file join $::out paths_$mode.txt]
        file delete $report
        foreach endpoint $endpoints {
            report_checks -path_delay min -to [get_pins $endpoint] -format full_clock_expanded \
                -fields {slew cap input_pins} -digits 2 >> $report
        }
    }
    write_sdc [file join $::out effective_$mode.sdc]

    set rows {}
    foreach pin [all_registers -clock_pins] {
        lappend rows [list [get_full_name $pin] [format %.3f [get_property $pin arrival_min_rise]] \
            [format %.3f [get_property $pin arrival_max_rise]]]
    }
    write_table clock_$mode.tsv {pin early_ps late_ps} $rows

    if {$::corner eq "ss"} {
        set rows {}
        foreach pin [get_pins */*] {
            set slew [get_property $pin slew_max]
            if {$slew ne "" && $slew > 100.0} {
                lappend rows [list [get_full_name $pin] [format %.3f $slew]]
            }
        }
        write_table slew_$mode.tsv {pin slew_ps} $rows
    }
}

# TIMING
set modes {shift func}
if {$change eq "func_alone"} {
    set modes {func}
}
foreach mode $modes {
    if {$change ne "spef_after"} {
        read_spef $spef
    }
    read_sdc $constraints/ntd_top_$mode.sdc
    if {$change ne "spef_before"} {
        read_spef $spef
    }
    measure $mode
}
