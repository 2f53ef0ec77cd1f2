set view $::env(VIEW)
set level $::env(LEVEL)
set corner [string tolower $::env(CORNER)]
set report $::env(REPORT)
set platform $::env(PLATFORM_DIR)

# CELLS
# One corner a session. The SRAMs have only a typical view.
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

# DESIGN
# The model view is the block's timing view in a wrapper that only joins
# its ports, as the chip would instance it. The flat view is the final
# netlist with every tile copy in gates and each its own parasitics.
if {$view eq "model"} {
    read_liberty $::env(LIBERTY)
    read_verilog $::env(WRAPPER)
    link_design ${level}_user
    set tiles {}
} else {
    read_verilog $::env(TILE_NETLIST)
    if {$level ne "ntd_tile"} {
        read_verilog $::env(LEVEL_NETLIST)
    }
    link_design $level
    set tiles [get_cells -quiet -filter "ref_name == ntd_tile" *]
    read_spef $::env(LEVEL_SPEF)
    foreach tile $tiles {
        read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
    }
}

# CONSTRAINTS
# The flat view takes the constraints that the timing view was written
# from, so that the block's own exceptions hold. Both views then get the
# same ports: every data port at the ideal clock edge, no driver, the load
# of the constraints and no uncertainty.
proc constraint_value {path pattern} {
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp -line $pattern $text -> value]} {
        error "$path: no line matches '$pattern'"
    }
    return $value
}
set mode_sdc $::env(VIEW_SDC_MODE)
set clock_period [constraint_value $mode_sdc {^set clock_period ([0-9.]+)}]
set port_load [constraint_value [file join [file dirname $mode_sdc] $level.sdc] {^set_load ([0-9.]+) }]

set inputs [lsearch -all -inline -not -exact [lmap port [all_inputs] {get_full_name $port}] clk]
set outputs [lmap port [all_outputs] {get_full_name $port}]
if {$view eq "model"} {
    create_clock -name clk -period $clock_period [get_ports clk]
} else {
    set ::clock_tree_built 1
    read_sdc $mode_sdc
    if {[llength $tiles] && !$::scan_enable} {
        set_false_path -setup -through [get_pins -of_objects $tiles -filter "name =~ scan_in*"]
    }
    unset_input_delay -clock clk [get_ports $inputs]
    unset_output_delay -clock clk [get_ports $outputs]
    foreach tile $tiles {
        read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
    }
}
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [get_clocks clk]
set_input_delay 0 -clock clk [get_ports $inputs]
set_output_delay 0 -clock clk [get_ports $outputs]
set_load $port_load [get_ports $outputs]

# PORT FIGURES
# Inputs give their setup and hold slack against the ideal edge at clk,
# outputs their late and early arrival, for each edge of the data.
proc figure {port property} {
    set value [get_property [get_ports $port] $property]
    if {$value eq "" || abs($value) > 1e9} {
        return none
    }
    return [format %.2f $value]
}

set file [open $report.part w]
puts $file "view $view"
puts $file "level $level"
puts $file "corner $corner"
puts $file "period [get_property [get_clocks clk] period]"
foreach port [lsort $inputs] {
    foreach edge {rise fall} {
        puts $file "input $port $edge [figure $port slack_max_$edge] [figure $port slack_min_$edge]"
    }
}
foreach port [lsort $outputs] {
    foreach edge {rise fall} {
        puts $file "output $port $edge [figure $port arrival_max_$edge] [figure $port arrival_min_$edge]"
    }
}
close $file
file rename -force $report.part $report
