# Tile routing

source flow/config.tcl
source flow/lib.tcl
source flow/ewu_tile/setup.tcl
set_thread_count $ewu::threads
set out [ewu::build_dir]

ewu::read_timing
ewu::open_stage cts
set ::clock_tree_built 1
read_sdc $ewu::flow_sdc
set_propagated_clock [all_clocks]
ewu::set_parasitics
ewu::set_dont_use_cells
set slvt_cells [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $slvt_cells

# global route within the tile's own layers
set_routing_layers -signal $ewu::min_layer-$ewu::top_layer -clock $ewu::clock_min_layer-$ewu::top_layer
set_global_routing_layer_adjustment $ewu::min_layer-$ewu::top_layer $ewu::layer_adjustment
global_route -guide_file $out/route.guide -congestion_iterations 50 \
    -congestion_report_file $out/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
ewu::report_stage route_global

# repair on the routed estimate
global_route -start_incremental
repair_design -max_utilization $ewu::max_utilization
unset_dont_use $slvt_cells
repair_timing -setup -setup_margin $ewu::setup_margin -max_utilization $ewu::max_utilization -repair_tns 100
set_dont_use $slvt_cells
repair_timing -hold -hold_margin $ewu::hold_margin -max_utilization $ewu::max_utilization
detailed_placement
global_route -end_incremental -guide_file $out/route.guide

# Fill the rows before the detailed route, so that the decaps cannot come too close to a wire.
filler_placement $ewu::fill_cells
global_connect

# detailed route
detailed_route -output_drc $out/reports/route_drc.rpt -verbose 1
ewu::say "router violations: [detailed_route_num_drvs]"

# report and save
estimate_parasitics -global_routing
ewu::report_stage route
ewu::save_stage route
