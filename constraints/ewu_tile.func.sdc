# Tile functional mode

# core clock
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Hold the broadcast scan enable low, so clock gates and scan flops run in function.
set_case_analysis 0 [get_ports {north_bc_in[74]}]

# drivers and loads
# The timing views are written without a driver or a load, because write_timing_model would fold the
# driver into every arc and count the load a second time in every clock-to-output table.
if {![info exists ::ewu_views] || !$::ewu_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
    set_load 4 [all_outputs]
}

# budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# operands and broadcast from the north
set_input_delay {*}$outside -max 705 [get_ports {north_op_in[*] north_bc_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {north_op_in[*] north_bc_in[*]}]

# The same buses leave south, so that every crossing gets 75 ps pin to pin.
# A feedthrough only has to leave after the clock edge, since the tile that captures it checks hold itself.
set_output_delay {*}$outside -max 190 [get_ports {south_op_out[*] south_bc_out[*]}]
set_output_delay {*}$outside -min 8 [get_ports {south_op_out[*] south_bc_out[*]}]

# results to the north
set_output_delay {*}$outside -max 720 [get_ports {north_res_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {north_res_out[15:0]}]
set_output_delay {*}$outside -min 8 [get_ports {north_res_out[127:16]}]
set_input_delay {*}$outside -max 175 [get_ports {south_res_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {south_res_in[*]}]

# block maximum chain
set_output_delay {*}$outside -max 820 [get_ports {north_max_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {north_max_out[*]}]
set_input_delay {*}$outside -max 160 [get_ports {south_max_in[*] south_chain_end}]
set_input_delay {*}$outside -min 0 [get_ports {south_max_in[*] south_chain_end}]

# scan chains, launched by the lockup latch of the tile above on the falling edge
set_input_delay {*}$outside -max 680 [get_ports {north_scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {north_scan_in[*]}]
set_output_delay {*}$outside -max 300 [get_ports {south_scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {south_scan_out[*]}]

# scan return feedthrough
set_input_delay {*}$outside -max 175 [get_ports {south_scan_ret_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {south_scan_ret_in[*]}]
set_output_delay {*}$outside -max 720 [get_ports {north_scan_ret_out[*]}]
set_output_delay {*}$outside -min 8 [get_ports {north_scan_ret_out[*]}]
