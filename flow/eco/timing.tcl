set level $::env(ECO_LEVEL)
set spef $::env(ECO_SPEF)
set corners {ss ff}
set libraries [file join [file dirname [info script]] .. $level libraries.tcl]

# LAYOUT
# Both layouts are timed as read from their DEF, as sign-off reads them.
# The tile's settings read the LEFs, the top's only timing views.
if {$level eq "tile"} {
    source $libraries
    read_def $::env(ECO_LAYOUT)
} else {
    source [file join [file dirname [info script]] layout.tcl]
    eco_read_layout $::env(ECO_LAYOUT)
    source $libraries
}

# PARASITICS
# The tile is extracted here, as its flow does; the top's SPEF comes from
# OpenROAD's extractor, as in its flow.
if {![file exists $spef]} {
    if {$level ne "tile"} {
        error "eco timing: no parasitics $spef"
    }
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
}
foreach corner $corners {
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc constraints/ntd_${level}_func.sdc
foreach corner $corners {
    read_spef -corner $corner $spef
}

# CHANGED NETS
# Setup at SS and hold at FF of the worst path through each net, and the
# worst slew on its pins. Nets that are absent (new nets in the released
# layout) or carry no timed path are listed as such.
set channel [open $::env(ECO_NETS)]
set names [split [string trim [read $channel]] \n]
close $channel
set out [open $::env(ECO_TABLE) w]
puts $out [format "%-24s %5s %10s %10s %9s" net pins setup_ps hold_ps slew_ps]
set failures {}
foreach name $names {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        puts $out [format "%-24s %5s %10s %10s %9s" $name - absent - -]
        continue
    }
    set pins [get_pins -of_objects $net]
    set slew 0.0
    foreach pin $pins {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    set figures {}
    foreach {delay corner} {max ss min ff} {
        set path [find_timing_paths -through $net -path_delay $delay -corner $corner]
        if {$path eq ""} {
            lappend figures untimed
        } else {
            set slack [get_property $path slack]
            lappend figures [format %.1f $slack]
            if {$slack < 0} {
                lappend failures "$name [expr {$delay eq "max" ? "setup" : "hold"}] $slack ps"
            }
        }
    }
    puts $out [format "%-24s %5d %10s %10s %9.1f" $name [llength $pins] {*}$figures $slew]
}

# WHOLE LEVEL
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set slews [sta::max_slew_violation_count]
set loads [sta::max_capacitance_violation_count]
puts $out [format "level: setup %.1f ps, hold %.1f ps, slew violations %d, load violations %d" $setup $hold $slews $loads]
close $out
if {[info exists ::env(ECO_STRICT)] && ([llength $failures] || $slews || $loads)} {
    error "eco timing: [join $failures {; }], slew violations $slews, load violations $loads"
}
