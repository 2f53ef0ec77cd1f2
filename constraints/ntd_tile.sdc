# CLOCK
# The mode file sets clock_period and scan_enable. Times are in ps.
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

# PORT DRIVERS AND LOADS
# Every bus input is driven by the port buffer of the neighbouring tile or
# of the strip across an 8 um channel. An output drives that channel wire
# (1.4 fF of M5) and the neighbour's input buffer, with room for its vias.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# PORT BUDGETS
# A hop runs from an output register of one tile through its pin, 8 um of
# M5 and the next tile's pin to an input register there. Both ends count
# from the mean clock arrival of their own tile, and tile clock pins may
# differ by 20 ps (m), so the hop closes flat when
#   setup: input_max + output_max >= 709 - 21 + m + wire = 708 + wire
#   hold:  input_min + output_min <= 8 - m = -12
# The budgets are 715 and -15, which leave 7 ps for the channel wire and
# 3 ps of hold margin, and setup is split about evenly: 333 ps for the path
# from pin to register and 328 ps from register to pin. An output must
# hold 33 ps after the edge at FF, which the register and the port buffer
# give. Scan shift keeps the same budgets.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set input_max 355.0
set input_min 10.0
set output_max 360.0
set output_min -25.0

# ROW BUS
set row_inputs [get_ports row_in_*]
set row_outputs [get_ports row_out_*]
set_input_delay {*}$outside -max $input_max $row_inputs
set_input_delay {*}$outside -min $input_min $row_inputs
set_output_delay {*}$outside -max $output_max $row_outputs
set_output_delay {*}$outside -min $output_min $row_outputs

# TEXEL BUS
set texel_inputs [get_ports tex_in_*]
set texel_outputs [get_ports tex_out_*]
set_input_delay {*}$outside -max $input_max $texel_inputs
set_input_delay {*}$outside -min $input_min $texel_inputs
set_output_delay {*}$outside -max $output_max $texel_outputs
set_output_delay {*}$outside -min $output_min $texel_outputs

# RESULT BUS
set result_inputs [get_ports res_in_*]
set result_outputs [get_ports res_out_*]
set_input_delay {*}$outside -max $input_max $result_inputs
set_input_delay {*}$outside -min $input_min $result_inputs
set_output_delay {*}$outside -max $output_max $result_outputs
set_output_delay {*}$outside -min $output_min $result_outputs

# RESET CHAIN
set_input_delay {*}$outside -max $input_max [get_ports rst_in_n]
set_input_delay {*}$outside -min $input_min [get_ports rst_in_n]
set_output_delay {*}$outside -max $output_max [get_ports rst_out_n]
set_output_delay {*}$outside -min $output_min [get_ports rst_out_n]

# SCAN
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max $input_max $scan_inputs
set_input_delay {*}$outside -min $input_min $scan_inputs
set_output_delay {*}$outside -max $output_max [get_ports scan_out*]
set_output_delay {*}$outside -min $output_min [get_ports scan_out*]
