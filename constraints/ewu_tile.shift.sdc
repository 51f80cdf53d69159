# Tile scan shift mode

# core clock at the shift rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Hold the broadcast scan enable high, so every flop shifts and every clock gate is open.
set_case_analysis 1 [get_ports {north_bc_in[74]}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# a fifth of the period outside the tile on every port
set_input_delay {*}$outside -max 2000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0 [get_ports {north_res_out[15:0] north_max_out[*] south_scan_out[*]}]

# Feedthroughs only have to leave after the clock edge, since the tile that captures them checks hold itself.
set_output_delay {*}$outside -min 8 [get_ports {south_op_out[*] south_bc_out[*] north_res_out[127:16] north_scan_ret_out[*]}]
