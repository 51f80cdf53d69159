# Tile ECO route and outputs

# route in detail, or hand the stage to a new session
if {![ewu::route_eco eco flow/ewu_tile/eco.tcl]} {
    return
}

# fill and join the supplies
filler_placement $ewu::fill_cells
global_connect

# Hold the scan enable low again for the report, as in function, which leaves its multicycle nothing to cover.
set_case_analysis 0 [get_ports {north_bc_in[74]}]

# Write the layout and the database before extraction, which drops the router's patches.
ewu::write_layout eco
ewu::save_stage eco

# extract, report and stream out
ewu::extract eco
write_sdc -no_timestamp $out/eco.sdc
ewu::stream eco
