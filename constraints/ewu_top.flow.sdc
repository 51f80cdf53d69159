# Top flow constraints

set ewu_scan_at_shift_rate 1
source constraints/ewu_top.func.sdc

# Leave the scan enable free in the flow, so that the shift paths get hold repair too.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_pins {u_tile_*/north_bc_in[74]}]

# The scan enable changes only between shift and capture, at the shift clock's rate of a tenth.
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]

# The scan ports carry data only in shift, at 100 MHz, so their budgets of 2 ns get ten core periods or five
# fabric periods for setup, and hold stays at the launching edge. Timed so, the route stage repairs their hold.
set_multicycle_path -setup 10 -from [get_ports {scan_in[*]}] -to [get_clocks core_clk]
set_multicycle_path -hold 9 -from [get_ports {scan_in[*]}] -to [get_clocks core_clk]
set_multicycle_path -setup 5 -from [get_ports {scan_in[*]}] -to [get_clocks fabric_clk]
set_multicycle_path -hold 4 -from [get_ports {scan_in[*]}] -to [get_clocks fabric_clk]
set_multicycle_path -setup 10 -from [get_clocks core_clk] -to [get_ports {scan_out[*]}]
set_multicycle_path -hold 9 -from [get_clocks core_clk] -to [get_ports {scan_out[*]}]
set_multicycle_path -setup 5 -from [get_clocks fabric_clk] -to [get_ports {scan_out[*]}]
set_multicycle_path -hold 4 -from [get_clocks fabric_clk] -to [get_ports {scan_out[*]}]

# The budgets count from the mean clock arrival, which shift mode, with every clock gate open, moves by
# about 12 ps at FF on the routed top. The scan inputs are repaired against 20 ps more hold, to cover
# that move in either direction.
set_input_delay {*}$core -min -20 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
    scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set_input_delay {*}$fabric -min -20 [get_ports {scan_in[10]}]
