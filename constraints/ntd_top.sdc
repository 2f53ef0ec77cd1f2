# CLOCK
# The mode file sets clock_period, scan_enable and the port budgets. Times
# are in ps, loads in fF.
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 21.0 [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]

# DESIGN RULES
# The trees are built to 50 ps at their sinks at SS, and their trunk and
# branch nets are held to 100 ps. Data nets are held to 200 ps, under a
# third of the period, and every net to a fanout of 64.
set_max_transition 100.0 -clock_path [get_clocks clk]
set_max_transition 200.0 -data_path [get_clocks clk]
set_max_fanout 64 [current_design]

# MODE
# Hold scan_en at the mode's value: 0 in functional use, 1 in scan shift.
set_case_analysis $scan_enable [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are characterized at the typical corner only, so their
# delays get 10% either way at every corner.
set memories [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]

# PORT BUDGETS
# Delays count from the mean clock arrival at the strip's registers. A
# session that reads the tiles' gates as well, as flat timing does, would
# take their registers into the mean: it names the strip register to
# count from in port_reference_pin instead.
source /opt/signoff/sdc.tcl
if {[info exists ::port_reference_pin]} {
    set outside [list -clock clk -reference_pin [get_pins $::port_reference_pin]]
} else {
    set outside [at_mean_arrival clk]
}

# REQUEST AND FILL
set request_inputs [get_ports {req_valid req_data* fill_valid fill_data*}]
set request_outputs [get_ports {req_ready fill_ready}]
set_input_delay {*}$outside -max $request_delay $request_inputs
set_input_delay {*}$outside -min 0.0 $request_inputs
set_output_delay {*}$outside -max $request_delay $request_outputs
set_output_delay {*}$outside -min 0.0 $request_outputs

# RESULT
set result_inputs [get_ports res_ready]
set result_outputs [get_ports {res_valid res_data* res_tag*}]
set_input_delay {*}$outside -max $result_delay $result_inputs
set_input_delay {*}$outside -min 0.0 $result_inputs
set_output_delay {*}$outside -max $result_delay $result_outputs
set_output_delay {*}$outside -min 0.0 $result_outputs

# SCAN
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$outside -max $scan_delay $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max $scan_delay $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs

# A tile's scan inputs reach only the scan input of its chains' first
# flops, which scan_en at 0 deselects, so no functional path ends there.
# Setup on their paths, from the scan ports and between the tiles of a
# chain across the block, is timed in shift mode alone; hold stays in
# both modes. The tile's equivalence proof, run with scan_en held at 0,
# shows that no tile register or output depends on scan_in. It runs as
# make tile_equivalence.
if {!$scan_enable} {
    set_false_path -setup -to [get_pins u_tile_*/scan_in*]
}

# RESET
# rst_n is asynchronous to clk and only enters the reset synchronizer, so
# it gets no port budget. Its path to the first synchronizer flop is
# bounded by one period, and its hold check is dropped because the
# synchronizer resolves a change near the clock edge.
set_max_delay 709.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
