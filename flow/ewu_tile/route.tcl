# Tile routing

source flow/config.tcl
source flow/lib.tcl
source flow/ewu_tile/setup.tcl
set_thread_count $ewu::threads
set out [ewu::build_dir]

ewu::open_clocked cts $ewu::flow_sdc
ewu::set_parasitics
ewu::set_dont_use_cells
set slvt_cells [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $slvt_cells

# route globally and report
ewu::route_global

# Repair on the routed estimate to the margins of the routed tile, so that the ECO has little left to change.
global_route -start_incremental
repair_design -max_utilization $ewu::max_utilization
ewu::size_crossing_inputs route
ewu::size_wide_drivers route
unset_dont_use $slvt_cells
repair_timing -setup -setup_margin $ewu::tile_route_setup_margin -max_utilization $ewu::max_utilization -repair_tns 100
ewu::repair_tile_hold $ewu::tile_route_hold_margin
detailed_placement
global_route -end_incremental -guide_file $out/route.guide

# fill, route in detail, report and save
ewu::route_detailed
