# Tile timing ECO

source flow/config.tcl
source flow/lib.tcl
source flow/ewu_tile/setup.tcl
set_thread_count $ewu::threads
set out [ewu::build_dir]

# A retry after DRT-1231 starts from the database that the last session saved.
if {[info exists ::env(EWU_ECO_RETRY)]} {
    ewu::open_clocked eco_retry $ewu::flow_sdc
    ewu::set_parasitics
    ewu::set_dont_use_cells
    source flow/ewu_tile/eco_route.tcl
    exit
}

# routed tile with its own extraction
ewu::open_clocked final $ewu::flow_sdc
ewu::set_parasitics
ewu::set_dont_use_cells
ewu::read_parasitics final
ewu::report_stage eco_start
set block [ord::get_db_block]

# note every cell and its master
remove_fillers
set before [ewu::masters]
set_routing_layers -signal $ewu::min_layer-$ewu::top_layer -clock $ewu::clock_min_layer-$ewu::top_layer
global_route -start_incremental

ewu::size_crossing_inputs eco
ewu::size_wide_drivers eco

# repair what is left
repair_timing -setup -setup_margin $ewu::tile_eco_setup_margin -max_utilization $ewu::max_utilization
ewu::repair_tile_hold $ewu::tile_routed_hold_margin
ewu::report_stage eco_sized

# legalize the new and resized cells only
set changed [ewu::legalize_changed $before]
ewu::say "eco: [llength $changed] cells added or resized"

# Drop the wires of every signal net on a changed cell. The resizer has already dropped those of the nets it edited.
set rerouted [ewu::drop_wires $changed SIGNAL]
ewu::say "eco: $rerouted more nets to route again"
global_route -end_incremental -guide_file $out/eco.guide

source flow/ewu_tile/eco_route.tcl
