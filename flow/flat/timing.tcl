set platform $::env(PLATFORM_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set reports $::env(REPORTS_DIR)
file mkdir $reports
set started [clock seconds]

# CELLS AND MACROS
# One corner a session, since with several loaded the clock latencies mix.
# The SRAMs have only a typical view, which is read at every corner.
set process [string toupper $corner]
set nldm $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
}
read_liberty $nldm/fakeram_256x64.lib
read_liberty $nldm/fakeram7_64x256.lib

# NETLISTS
# The tile's module is read first, so the top's twelve instances link to
# its gates rather than to a timing view.
set tile_module ntd_tile
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design ntd_top
set tiles [get_cells -filter "ref_name == $tile_module" *]

# CELLS WITHOUT A VIEW
# Fill and tap cells have no Liberty view and no pins. A cell with pins
# and no view would leave its paths untimed.
set kinds {}
foreach cell [get_cells -hierarchical *] {
    dict incr kinds [get_property $cell ref_name]
}
set unlinked_cells 0
dict for {kind count} $kinds {
    if {$kind eq $tile_module || [llength [get_lib_cells -quiet */$kind]]} {
        continue
    }
    set cells [get_cells -hierarchical -filter "ref_name == $kind" *]
    if {[llength [get_pins -quiet -of_objects $cells]]} {
        incr unlinked_cells $count
    }
}

# PARASITICS
# Each tile copy takes the tile's SPEF under its own instance path.
proc read_parasitics {tiles} {
    tee -variable log [list read_spef $::env(TOP_SPEF)]
    foreach tile $tiles {
        tee -variable tile_log [list read_spef -path [get_full_name $tile] $::env(TILE_SPEF)]
        append log $tile_log
    }
    return [regexp -all -line {^\[(WARNING|ERROR)} $log]
}
read_parasitics $tiles

# PORT REFERENCE
# The top's port budgets count from the strip register whose clock arrival
# lies nearest the mean over the strip's registers, SRAMs and clock gates
# left out. The tiles' registers are no part of that mean, but here they
# are gates of this design, so the session finds that register itself,
# with the clock propagated through the layout, and names it to the
# constraints in port_reference_pin.
create_clock -name clk -period 709.0 [get_ports clk]
set_propagated_clock [get_clocks clk]
set strip_clock_pins {}
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match u_tile_* [get_full_name $pin]] || [get_property $cell is_memory]} {
        continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        error "port reference: no clock arrival at [get_full_name $pin]"
    }
    dict set strip_clock_pins [get_full_name $pin] [expr {($late + $early) / 2}]
}
if {![dict size $strip_clock_pins]} {
    error "port reference: no strip register found"
}
set mean_arrival [expr {[tcl::mathop::+ {*}[dict values $strip_clock_pins]] / [dict size $strip_clock_pins]}]
set ranked [lsort -real -index 0 [lmap {name arrival} $strip_clock_pins {
    list [expr {abs($arrival - $mean_arrival)}] $name
}]]
set ::port_reference_pin [lindex $ranked 0 1]
set port_reference [list $::port_reference_pin [dict get $strip_clock_pins $::port_reference_pin] \
    $mean_arrival [dict size $strip_clock_pins]]

# CONSTRAINTS
# The port budgets count from the register found above, which needs the
# parasitics and a built tree. A load set by the constraints is timed
# wrongly until the parasitics are read again.
set ::clock_tree_built 1
read_sdc constraints/ntd_top_$mode.sdc
set_propagated_clock [all_clocks]
set spef_messages [read_parasitics $tiles]

# The functional mode drops setup into the tiles' scan inputs with -to on
# the tile pins, which are module pins here and end no path. The same
# exception is given through them, since past them lies only the scan
# input of each chain's first flop.
if {!$::scan_enable} {
    set_false_path -setup -through [get_pins -of_objects $tiles -filter "name =~ scan_in*"]
}

# ANNOTATION
# A driver without parasitics counts only if its net has a load: the full
# adders' unused carry outputs drive no net.
tee -quiet -variable annotation_log {report_parasitic_annotation -report_unannotated}
set file [open $reports/annotation.txt w]
puts -nonewline $file $annotation_log
close $file
set unannotated none
set partial none
regexp {Found (\d+) unannotated drivers} $annotation_log -> unannotated
regexp {Found (\d+) partially unannotated drivers} $annotation_log -> partial
set unannotated_with_loads 0
foreach line [split $annotation_log \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        continue
    }
    set loads [expr {[llength [get_pins -of_objects $net]] - 1}]
    incr loads [llength [get_ports -quiet -of_objects $net]]
    if {$loads > 0} {
        incr unannotated_with_loads
    }
}

# TILE BOUNDARY
# A hop net joins exactly two tile pins in one column, one tile directly
# above the other. Every other signal pin of a tile that meets the strip
# or a port is on a strip path. The top row's northbound outputs are open.
set hop_pins {}
set strip_pins {}
set open_tile_pins 0
set hop_nets {}
set other_tile_nets {}
foreach tile $tiles {
    foreach pin [get_pins -of_objects $tile] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [get_property $pin name] eq "clk"} {
            continue
        }
        set places {}
        set strip [llength [get_ports -quiet -of_objects $net]]
        foreach net_pin [get_pins -of_objects $net] {
            if {[regexp {^u_tile_(c\d+)_r(\d+)/} [get_full_name $net_pin] -> column row]} {
                lappend places $column $row
            } else {
                incr strip
            }
        }
        lassign $places lower_column lower_row upper_column upper_row
        if {$strip} {
            lappend strip_pins $pin
        } elseif {[llength $places] == 2} {
            incr open_tile_pins
        } elseif {[llength $places] == 4 && $lower_column eq $upper_column && abs($lower_row - $upper_row) == 1} {
            lappend hop_pins $pin
            dict set hop_nets [get_full_name $net] 1
        } else {
            dict set other_tile_nets [get_full_name $net] 1
        }
    }
}

# PATH GROUPS
# Worst slack and total negative slack over the worst path to each
# endpoint of the selections, each a list of path options.
proc path_figures {delay selections} {
    set worst none
    set total 0.0
    set count 0
    foreach selection $selections {
        set ends [find_timing_paths -path_delay $delay {*}$selection \
            -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e30]
        foreach end $ends {
            set slack [get_property $end slack]
            if {$worst eq "none" || $slack < $worst} {
                set worst $slack
            }
            if {$slack < 0} {
                set total [expr {$total + $slack}]
            }
        }
        incr count [llength $ends]
    }
    return [list $worst $total $count]
}

set figures {}
dict set figures setup_wns_ps [worst_slack -max]
dict set figures setup_tns_ps [total_negative_slack -max]
dict set figures hold_wns_ps [worst_slack -min]
dict set figures hold_tns_ps [total_negative_slack -min]

set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set groups [list hop [list [list -through $hop_pins]] \
                 strip [list [list -through $strip_pins]] \
                 port [list [list -from $inputs] [list -to $outputs]]]
foreach {check delay} {setup max hold min} {
    foreach {group selections} $groups {
        lassign [path_figures $delay $selections] worst total count
        dict set figures ${group}_${check}_wns_ps $worst
        dict set figures ${group}_${check}_tns_ps $total
        dict set figures ${group}_${check}_endpoints $count
    }
}

# WORST PATHS
set paths $reports/paths.txt
set file [open $paths w]
close $file
foreach {check delay} {setup max hold min} {
    foreach {group selection} [list all {} hop [list -through $hop_pins] strip [list -through $strip_pins] \
                                   input [list -from $inputs] output [list -to $outputs]] {
        set file [open $paths a]
        puts $file "\n==== $check, $group\n"
        close $file
        report_checks -path_delay $delay {*}$selection -group_path_count 3 \
            -format full_clock_expanded -fields {slew cap fanout} -digits 2 >> $paths
    }
}

# CLOCK ARRIVALS
# The rising-edge arrival at every register clock pin, flops of both
# levels and SRAMs, late and early, and at each tile clock pin.
set registers [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins]
set file [open $reports/clock_arrivals.txt w]
foreach tile $tiles {
    set pin [get_pins -of_objects $tile -filter "name == clk"]
    puts $file "tile_clock [get_full_name $pin] $tile_module [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"
}
foreach pin $registers {
    set kind [get_property [get_cells -of_objects $pin] ref_name]
    puts $file "register [get_full_name $pin] $kind [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"
}
close $file
dict set figures registers [llength $registers]
dict set figures registers_any_edge [llength [all_registers -edge_triggered -clock_pins]]

# Skew between registers that share a path, as the timer defines it: late
# launch against early capture, with the common path's pessimism removed
# and clock gates taken as registers.
report_clock_skew -setup -digits 2 > $reports/clock_skew.txt
report_clock_skew -hold -digits 2 >> $reports/clock_skew.txt

# CLOCK SLEW
# The walk runs from the clk port through buffers, inverters and clock
# gates to the register, SRAM and tile clock pins. The pins of each net,
# with their slews and limits, come from the timer's own slew check on
# that net, which sees through the tile boundary.
proc net_slews {net} {
    tee -quiet -variable report [list report_check_types -max_slew -verbose -net $net -max_count 1000000 -digits 2]
    set rows {}
    foreach {- name limit slew} [regexp -all -inline {Pin (\S+) [\^v]\s+max slew\s+(\S+)\s+slew\s+(\S+)} $report] {
        dict set rows $name [list $slew $limit]
    }
    return $rows
}

proc pin_kind {pin} {
    set cell [get_cells -of_objects $pin]
    foreach kind {clock_gate buffer inverter} {
        if {[get_property $cell is_$kind]} {
            return $kind
        }
    }
    if {[get_property $pin is_register_clock]} {
        return [expr {[get_property $cell is_memory] ? "memory" : "register"}]
    }
    return other
}

set file [open $reports/clock_slews.txt w]
set clock_port [get_ports clk]
set drivers [list $clock_port]
set walked {}
while {[llength $drivers]} {
    set drivers [lassign $drivers driver]
    set driver_name [get_full_name $driver]
    if {[dict exists $walked $driver_name]} {
        continue
    }
    dict set walked $driver_name 1
    set net [get_nets -of_objects $driver]
    set rows [net_slews $net]

    # Driver
    if {$driver eq $clock_port} {
        set kind port
        set cell -
    } else {
        set kind [pin_kind $driver]
        set cell [get_property [get_cells -of_objects $driver] ref_name]
    }
    if {[dict exists $rows $driver_name]} {
        lassign [dict get $rows $driver_name] slew limit
    } else {
        set slew [get_property $driver slew_max]
        set limit none
    }
    puts $file "$kind $driver_name $cell $slew $limit"

    # Loads
    set limits {}
    dict for {name values} $rows {
        lassign $values slew limit
        lappend limits $limit
        if {$name eq $driver_name} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            puts $file "other $name - $slew $limit"
            continue
        }
        set kind [pin_kind $pin]
        set cell [get_cells -of_objects $pin]
        puts $file "$kind $name [get_property $cell ref_name] $slew $limit"
        if {$kind in {buffer inverter clock_gate}} {
            lappend drivers {*}[get_pins -of_objects $cell -filter "direction == output"]
        }
    }

    # A tile clock pin is a module pin here, which the slew check passes
    # over. It takes the timer's slew there and the lowest limit on its net.
    set limit [expr {[llength $limits] ? [tcl::mathfunc::min {*}$limits] : "none"}]
    foreach pin [get_pins -quiet -of_objects $net -filter "is_hierarchical == 1"] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        puts $file "tile_clock [get_full_name $pin] $cell [format %.2f [get_property $pin slew_max]] $limit"
    }
}
close $file
dict set figures clock_nets_walked [dict size $walked]
dict set figures clock_nets_timer [llength [sta::find_clk_nets [get_clocks clk]]]

# Skew between registers and SRAMs alone. The clock gates' setup and hold
# arcs are switched off for this last report only: a gate's clock pin is
# taken early by design, ahead of its branch, and its enable path is held
# by the slack figures above.
set gates [get_cells -hierarchical -filter "is_clock_gate == 1" *]
if {[llength $gates]} {
    set_disable_timing -from CLK -to ENA $gates
    set_disable_timing -from CLK -to SE $gates
}
report_clock_skew -setup -digits 2 > $reports/clock_skew_registers.txt
report_clock_skew -hold -digits 2 >> $reports/clock_skew_registers.txt
dict set figures clock_gates [llength $gates]

# SUMMARY
# Written last, so a session that stops leaves none.
set file [open $reports/summary.txt.part w]
puts $file "mode $mode"
puts $file "corner $corner"
puts $file "tile_copies [llength $tiles]"
puts $file "unlinked_cells $unlinked_cells"
puts $file "spef_messages $spef_messages"
puts $file "unannotated_drivers $unannotated"
puts $file "unannotated_drivers_with_loads $unannotated_with_loads"
puts $file "partially_annotated_drivers $partial"
puts $file "hop_nets [dict size $hop_nets]"
puts $file "other_tile_nets [dict size $other_tile_nets]"
puts $file "strip_tile_pins [llength $strip_pins]"
puts $file "open_tile_pins $open_tile_pins"
lassign $port_reference name arrival mean count
puts $file "port_reference_pin $name"
puts $file [format "port_reference_arrival_ps %.2f" $arrival]
puts $file [format "port_reference_mean_ps %.2f" $mean]
puts $file "port_reference_registers $count"
dict for {name value} $figures {
    if {![string is integer -strict $value] && [string is double -strict $value]} {
        set value [format %.2f $value]
    }
    puts $file "$name $value"
}
puts $file "session_seconds [expr {[clock seconds] - $started}]"
close $file
file rename -force $reports/summary.txt.part $reports/summary.txt
