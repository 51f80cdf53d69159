# Top functional mode

# clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name fabric_clk -period 2000 [get_ports fabric_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Hold scan off, so that clock gates, scan flops and reset synchronizers run in function.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Each tile passes scan_en on to the tile below through its timing view, which carries no function,
# so the broadcast scan enable is held at every tile as well.
set_case_analysis 0 [get_pins {u_tile_*/north_bc_in[74]}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# operand streams from the adjacent vector unit
set operands [get_ports {s_axis_a_tdata* s_axis_a_tvalid s_axis_b_tdata* s_axis_b_tvalid}]
set_input_delay {*}$core -max 450 $operands
set_input_delay {*}$core -min 0 $operands
set_output_delay {*}$core -max 450 [get_ports {s_axis_a_tready s_axis_b_tready}]
set_output_delay {*}$core -min 0 [get_ports {s_axis_a_tready s_axis_b_tready}]

# result stream, whose writeback crosses the die
set_output_delay {*}$core -max 650 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core -min 0 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$core -max 650 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]

# register bank and interrupt
set bank_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready
    s_axil_araddr* s_axil_arvalid s_axil_rready}]
set bank_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata*
    s_axil_rresp* s_axil_rvalid irq}]
set_input_delay {*}$fabric -max 1000 $bank_inputs
set_input_delay {*}$fabric -min 0 $bank_inputs
set_output_delay {*}$fabric -max 1000 $bank_outputs
set_output_delay {*}$fabric -min 0 $bank_outputs

# Each reset asserts asynchronously and is released through its own synchronizer, so it keeps a bound but no hold.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

# The clocks meet only in two-flop synchronizers and in settings held still while the request is open,
# so the paths between them keep a bound of one core period and no hold.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# scan chains, budgeted as in shift, chain 10 on the fabric clock
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
    scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
    scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$core -max 2000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 2000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max 2000 [get_ports {scan_in[10]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[10]}]
set_output_delay {*}$fabric -max 2000 [get_ports {scan_out[10]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[10]}]

# With scan_en held low no flop takes its scan input and the scan outputs carry nothing, so scan_in and
# scan_out have no functional path. The return path up a column is longer than one functional cycle.
# The flow's constraints time these ports at the shift rate instead, and set ewu_scan_at_shift_rate first.
if {![info exists ::ewu_scan_at_shift_rate]} {
    set_false_path -from [get_ports {scan_in[*]}]
    set_false_path -to [get_ports {scan_out[*]}]
}
