set output [lindex $argv 0]
set sources [lrange $argv 1 end]
set platform $::env(PLATFORM_DIR)
set_thread_count 4

# LIBRARIES
foreach vt {L R} {
    set nldm $platform/lib/NLDM
    read_liberty $nldm/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
    read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
    read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
flow_source $platform/setRC.tcl

# Flops become SDFH after the floorplan, so only cells with a scan twin may
# be mapped: DFFHQx4, the falling-edge and reset flops have none. Scan flops
# and clock gates stay out of mapping; the RTL places its own gates.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DHL* DLL* SDF* ICG*}
set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H}
set_layout_estimate -port_buffer BUFx4_ASAP7_75t_R

# REGISTERS AS WRITTEN
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top ntd_tile -parameter LANES=32 {*}$sources
read_sdc -read_dir /opt/signoff constraints/ntd_tile_func.sdc
set_dont_touch [get_cells -hierarchical -filter "ref_name == ntd_clock_gate"]

# SYNTHESIS
synthesize -effort high -stages $output/synth_stages

# REPORTS
report_results > $output/synth_results.txt
report_estimate > $output/synth_estimate.txt
report_checks -path_count 20 > $output/synth_paths.txt
report_cell_usage -flat > $output/synth_cells.txt

set flops 0
set gates 0
set logic 0
set area 0.0
set slvt 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set area [expr {$area + [get_property $cell area]}]
    if {[string match *SL $master]} {
        incr slvt
    }
    if {[string match DFF* $master] || [string match SDF* $master]} {
        incr flops
    } elseif {[string match ICG* $master]} {
        incr gates
    } else {
        incr logic
    }
}
set counts [open $output/synth_counts.txt w]
puts $counts "cells [expr {$flops + $gates + $logic}]"
puts $counts "flops $flops"
puts $counts "clock_gates $gates"
puts $counts "logic $logic"
puts $counts "slvt $slvt"
puts $counts "area_um2 [format %.1f $area]"
close $counts

write_netlist $output/1_synth.v
