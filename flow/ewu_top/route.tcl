# Top routing

source flow/config.tcl
source flow/lib.tcl
source flow/ewu_top/setup.tcl
set_thread_count $ewu::threads
set out [ewu::build_dir]

ewu::open_clocked cts $ewu::flow_sdc
ewu::set_parasitics
ewu::set_dont_use_cells
set slvt_cells [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $slvt_cells

# route globally and report
ewu::route_global

# repair on the routed estimate
global_route -start_incremental
repair_design -max_utilization $ewu::max_utilization -slew_margin $ewu::slew_margin
unset_dont_use $slvt_cells
repair_timing -setup -setup_margin $ewu::setup_margin -max_utilization $ewu::max_utilization -repair_tns 100
set_dont_use $slvt_cells

# Repair hold with LVT buffers. The broadcast runs on through every tile of its column, so its hold is
# fixed inside the tile and no top buffer may delay it.
set broadcast [get_nets -of_objects [get_pins {u_tile_c*_r0/north_bc_in[*]}]]
set_dont_touch $broadcast
repair_timing -hold -hold_margin $ewu::top_hold_margin -max_utilization $ewu::max_utilization
unset_dont_touch $broadcast
detailed_placement
global_route -end_incremental -guide_file $out/route.guide

# fill, route in detail, report and save
ewu::route_detailed
