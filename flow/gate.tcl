set platform $::env(PLATFORM_DIR)
set design $::env(DESIGN_NAME)
set mode $::env(MODE)
set reports $::env(REPORTS_DIR)
file mkdir $reports
set prefix $reports/${design}_$mode

# TECHNOLOGY, CELLS AND MACROS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$design eq "ntd_top"} {
    set abstract $::env(TILE_ABSTRACT_DIR)
    read_lef $platform/lef/fakeram_256x64.lef
    read_lef $platform/lef/fakeram7_64x256.lef
    read_lef $abstract/ntd_tile.lef
}

# CORNERS
# Setup is judged at SS and hold at FF. The SRAMs have one typical view,
# read at both corners.
define_corners ss ff
set nldm $platform/lib/NLDM
foreach corner {ss ff} {
    set process [string toupper $corner]
    foreach vt {RVT LVT SLVT} {
        read_liberty -corner $corner $nldm/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
        read_liberty -corner $corner $nldm/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
        read_liberty -corner $corner $nldm/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $nldm/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $nldm/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    }
    if {$design eq "ntd_top"} {
        read_liberty -corner $corner $nldm/fakeram_256x64.lib
        read_liberty -corner $corner $nldm/fakeram7_64x256.lib
        read_liberty -corner $corner $abstract/ntd_tile_$corner.lib
    }
}

read_def $::env(DEF_FILE)
set block [ord::get_db_block]

# CONSTRAINTS
# A query that finds nothing is only a warning while the constraints are
# read, so the warnings are kept and counted.
set constraints constraints/${design}_$mode.sdc
if {[info exists ::env(SDC_FILE)]} {
    set constraints $::env(SDC_FILE)
}
tee -variable constraint_log [list read_sdc $constraints]
set log [open ${prefix}_constraints.log w]
puts -nonewline $log $constraint_log
close $log
set objects_not_found [regexp -all -line {^\[WARNING [A-Z]+-\d+\] .* not found\.?$} $constraint_log]
set constraints_without_effect [regexp -all -line {^\[WARNING [A-Z]+-\d+\] .* does nothing} $constraint_log]

tee -variable setup_log {check_setup -unconstrained_endpoints}
set unconstrained 0
regexp {There are (\d+) unconstrained endpoints} $setup_log -> unconstrained
check_setup -verbose -unconstrained_endpoints > ${prefix}_unconstrained.txt

# PLACEMENT
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
set failed [catch {
    tee -variable placement_log [list check_placement -verbose -report_file_name ${prefix}_placement.json]
}]
set placement_faults 0
foreach {match count} [regexp -all -inline {check failed \((\d+)\)} $placement_log] {
    incr placement_faults $count
}
if {$failed && $placement_faults == 0} {
    set placement_faults 1
}

# MACROS
# A macro is legal when it is placed, unrotated, inside the die, on the
# manufacturing grid, on a row boundary, so that the rails beside it line
# up, and clear of every other macro. The die is the bound rather than the
# rows: the top's core is its whole die, less the rows on its edges, and
# its SRAMs stand on the south edge.
set core [$block getCoreArea]
set die [$block getDieArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set grid 1
if {[[ord::get_db_tech] hasManufacturingGrid]} {
    set grid [[ord::get_db_tech] getManufacturingGrid]
}
set macro_report [open ${prefix}_macros.txt w]
set macros {}
set macro_faults 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    set faults {}
    if {![$inst isPlaced]} {
        lappend faults "not placed"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        lappend faults "orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend faults "outside the die"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend faults "off the manufacturing grid"
    }
    if {([$box yMin] - [$core yMin]) % $row_height} {
        lappend faults "off the row grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "overlaps [$other getName]"
        }
    }
    lappend macros $inst
    foreach fault $faults {
        puts $macro_report "$name [[$inst getMaster] getName] $fault"
        incr macro_faults
    }
}
close $macro_report

# SUPPLY PINS
# Every power and ground pin of every instance must sit on a net of its own
# supply type.
set supply_report [open ${prefix}_supply.txt w]
set supply_open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            puts $supply_report "[$inst getName] [[$iterm getMTerm] getName]"
            incr supply_open
        }
    }
}
close $supply_report

# TIMING
source $platform/setRC.tcl
estimate_parasitics -placement
report_checks -path_delay max -scenes ss -group_path_count 10 -digits 1 > ${prefix}_setup.txt
report_checks -path_delay min -scenes ff -group_path_count 10 -digits 1 > ${prefix}_hold.txt

# METRICS
# The file is written whole at the end, so a run that stops leaves none.
set metrics $::env(METRICS_FILE)
set out [open $metrics.part w]
puts $out "design $design"
puts $out "mode $mode"
puts $out "unconstrained_endpoints $unconstrained"
puts $out "constraint_objects_not_found $objects_not_found"
puts $out "constraints_without_effect $constraints_without_effect"
puts $out "unplaced_instances $unplaced"
puts $out "placement_faults $placement_faults"
puts $out "macros [llength $macros]"
puts $out "macro_faults $macro_faults"
puts $out "supply_pins_open $supply_open"
puts $out [format "setup_wns_ps %.1f" [sta::worst_slack -max -scene ss]]
puts $out [format "setup_tns_ps %.1f" [sta::total_negative_slack -max -scene ss]]
puts $out [format "hold_wns_ps %.1f" [sta::worst_slack -min -scene ff]]
puts $out [format "hold_tns_ps %.1f" [sta::total_negative_slack -min -scene ff]]
close $out
file rename -force $metrics.part $metrics
