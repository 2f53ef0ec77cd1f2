# SETTINGS
# Run through tools/worst_path.sh, which sets the variables below, in
# laypnr or in OpenROAD with four threads.
set level $::env(PATHS_LEVEL)
set mode $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)
set out $::env(PATHS_OUT)
set endpoints [expr {[info exists ::env(PATHS_ENDPOINTS)] ? $::env(PATHS_ENDPOINTS) : ""}]
set from [expr {[info exists ::env(PATHS_FROM)] ? $::env(PATHS_FROM) : ""}]
if {$level ni {tile top flat}} {
    error "worst_path: unknown level $level"
}
file mkdir $out

proc note {text} {
    puts $text
    set file [open [file join $::out session.txt] a]
    puts $file $text
    close $file
}

# LIBRARIES
# The sequential libraries come from PATHS_LIBERTY, the sign-off's own
# copies, whose clock gate arcs carry no when condition, so that the
# session reads the run's libraries.
proc read_libraries {corner} {
    set process [string toupper $corner]
    set nldm $::env(PLATFORM_DIR)/lib/NLDM
    foreach vt {RVT LVT SLVT} {
        read_liberty $::env(PATHS_LIBERTY)/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
        read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
        read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
        read_liberty $nldm/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
        read_liberty $nldm/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    }
}

# LAYOUT
# A DEF is read with the kit's LEFs, the SRAMs' and the tile's abstract,
# so that OpenROAD, which cannot open the router's database, reads the same
# layout.
proc read_layout {layout} {
    if {[file extension $layout] eq ".odb"} {
        read_db $layout
        return
    }
    set platform $::env(PLATFORM_DIR)
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    if {$::level eq "top"} {
        read_lef $platform/lef/fakeram_256x64.lef
        read_lef $platform/lef/fakeram7_64x256.lef
        read_lef $::env(TILE_ABSTRACT_DIR)/ntd_tile.lef
    }
    read_def $layout
}

# TILE AND TOP
# As each level's final timing, on the sign-off's parasitics: the SPEF
# before the constraints, so that the port budgets count from the
# extracted clock arrival, and again after them for the loads they set.
# The top times the tiles by the abstract view of the corner.
if {$level in {tile top}} {
    read_layout $::env(PATHS_LAYOUT)
    read_libraries $corner
    if {$level eq "top"} {
        set nldm $::env(PLATFORM_DIR)/lib/NLDM
        read_liberty $nldm/fakeram_256x64.lib
        read_liberty $nldm/fakeram7_64x256.lib
        read_liberty $::env(TILE_ABSTRACT_DIR)/ntd_tile_$corner.lib
    }
    read_spef $::env(PATHS_SPEF)
    set ::clock_tree_built 1
    read_sdc constraints/ntd_${level}_$mode.sdc
    read_spef $::env(PATHS_SPEF)
}

# FLAT
# The flat session itself, with its summary written into this folder. It
# switches off the clock gates' enable checks for its last skew report, and
# they are switched on again here before any path is read.
if {$level eq "flat"} {
    set ::env(MODE) $mode
    set ::env(CORNER) $corner
    set ::env(REPORTS_DIR) $out
    source flow/flat/timing.tcl
    if {[llength $gates]} {
        unset_disable_timing -from CLK -to ENA $gates
        unset_disable_timing -from CLK -to SE $gates
    }
}

# SLACK
note [format "level %s mode %s corner %s" $level $mode $corner]
note [format "worst_setup_ps %.4f" [worst_slack -max]]
note [format "worst_hold_ps %.4f" [worst_slack -min]]

# LISTS
# The ten worst endpoints of each check, one path each, across all groups.
foreach {check delay} {setup max hold min} {
    set file [open [file join $out ${check}_worst.tsv] w]
    puts $file "slack_ps\tstartpoint\tendpoint"
    set ends [find_timing_paths -path_delay $delay -group_path_count 10 -endpoint_path_count 1 \
        -sort_by_slack -slack_max 1e30]
    foreach end [lrange $ends 0 9] {
        puts $file [format "%.4f\t%s\t%s" [get_property $end slack] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
    close $file
}

# PATHS
# The worst path of each check, with every input pin, in text and JSON, and
# the same for each endpoint named in PATHS_ENDPOINTS. Ports or pins named
# in PATHS_FROM narrow the endpoint paths to those that start there, and
# the worst path from them is written as well.
proc write_path {name delay selection} {
    set text [file join $::out $name.txt]
    set json [file join $::out $name.json]
    report_checks -path_delay $delay {*}$selection -group_path_count 1 -endpoint_path_count 1 \
        -sort_by_slack -format full_clock_expanded -fields {input_pins slew cap fanout} -digits 4 > $text
    report_checks -path_delay $delay {*}$selection -group_path_count 1 -endpoint_path_count 1 \
        -sort_by_slack -format json -digits 4 > $json
}

set start {}
if {$from ne ""} {
    set start_objects [concat [get_ports -quiet $from] [get_pins -quiet $from]]
    if {![llength $start_objects]} {
        error "worst_path: no port or pin $from"
    }
    set start [list -from $start_objects]
}

foreach {check delay} {setup max hold min} {
    set worst [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
    write_path ${check}_path $delay [list -to [get_property $worst endpoint]]
    # In shift the scan inputs are reported apart, since the worst path of
    # each check keeps to the functional D pins.
    if {$mode eq "shift"} {
        set scan_pins [get_pins -hierarchical -quiet -filter "name == SI"]
        write_path ${check}_scan_path $delay [list -to $scan_pins]
    }
    if {[llength $start]} {
        write_path ${check}_from $delay $start
        note "${check}_from $from"
    }
    set index 0
    foreach endpoint $endpoints {
        incr index
        write_path ${check}_endpoint_$index $delay [list {*}$start -to [get_pins $endpoint]]
        note "${check}_endpoint_$index $endpoint"
    }
}
