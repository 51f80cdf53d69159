# Top flow constraints

source constraints/ewu_top.func.sdc

# Leave the scan enable free in the flow, so that the shift paths get hold repair too.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_pins {u_tile_*/north_bc_in[74]}]

# The scan enable changes only between shift and capture, at the shift clock's rate of a tenth.
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]

# The scan inputs' budget counts from the mean clock arrival, which moves by up to 60 ps in shift mode,
# where every clock gate is open. Their first flops are repaired against 40 ps more hold.
set_input_delay {*}$core -min -40 [get_ports {scan_in[8] scan_in[9]}]
set_input_delay {*}$fabric -min -40 [get_ports {scan_in[10]}]
