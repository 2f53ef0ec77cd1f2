set output [lindex $argv 0]
set sources [lrange $argv 1 end]
set platform $::env(PLATFORM_DIR)
set tile_lib $::env(TILE_LIB)
set tile_lef $::env(TILE_LEF)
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

# Macros come last: the first library sets the units (ps, fF).
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
if {[file exists $tile_lib]} {
    read_liberty $tile_lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_64x256.lef
if {[file exists $tile_lef]} {
    read_lef $tile_lef
}
flow_source $platform/setRC.tcl

# Strip flops become SDFH for scan, so only cells with a scan twin may be
# mapped. Scan flops and clock gates stay out of mapping.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DHL* DLL* SDF* ICG*}
set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H}
set_layout_estimate -port_buffer BUFx4_ASAP7_75t_R

# REGISTERS AS WRITTEN
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# DESIGN
# Until the tile's timing views exist the tile stays a black box, whose
# pins synthesis times by its own guess.
if {[file exists $tile_lib]} {
    read_rtl -top ntd_top {*}$sources
} else {
    read_rtl -top ntd_top -blackbox ntd_tile {*}$sources
}
read_sdc -read_dir /opt/signoff constraints/ntd_top_func.sdc
set_dont_touch [get_cells -hierarchical -filter "ref_name == ntd_clock_gate"]
set_dont_touch [get_cells -hierarchical -filter "ref_name == ntd_memory_clock_gate"]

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
set macros 0
set area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro] || [string match ntd_tile* $master]} {
        incr macros
        continue
    }
    set area [expr {$area + [get_property $cell area]}]
    if {[string match DFF* $master] || [string match SDF* $master]} {
        incr flops
    } elseif {[string match ICG* $master]} {
        incr gates
    } else {
        incr logic
    }
}
set counts [open $output/synth_counts.txt w]
puts $counts "strip_cells [expr {$flops + $gates + $logic}]"
puts $counts "flops $flops"
puts $counts "clock_gates $gates"
puts $counts "logic $logic"
puts $counts "macros $macros"
puts $counts "strip_area_um2 [format %.1f $area]"
close $counts

write_netlist $output/1_synth.v
