# Top scan shift mode

# both clocks at the shift rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Hold scan on, so that every flop shifts, every clock gate is open and the resets bypass their synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Test holds both resets high while it shifts, since scan_mode hands each reset pin straight to its
# domain's flops and a low pin would clear the chains.
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports fabric_rst_n]

# Each tile passes scan_en on to the tile below through its timing view, which carries no function,
# so the broadcast scan enable is held at every tile as well.
set_case_analysis 1 [get_pins {u_tile_*/north_bc_in[74]}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# a fifth of the period outside the top on every port
set fabric_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready
    s_axil_araddr* s_axil_arvalid s_axil_rready fabric_rst_n scan_in[10]}]
set fabric_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata*
    s_axil_rresp* s_axil_rvalid irq scan_out[10]}]
set core_inputs [get_ports {s_axis_a_tdata* s_axis_a_tvalid s_axis_b_tdata* s_axis_b_tvalid m_axis_tready
    core_rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]
    scan_in[9]}]
set core_outputs [get_ports {s_axis_a_tready s_axis_b_tready m_axis_tdata* m_axis_tvalid m_axis_tlast
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]
    scan_out[9]}]
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$fabric -max 2000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 2000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# The functional crossings between the clocks stay in two-flop synchronizers and held settings,
# so they keep the bound of the functional mode and no hold. No chain crosses between the clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
