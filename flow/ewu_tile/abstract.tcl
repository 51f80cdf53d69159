# Tile abstract and timing views

source flow/config.tcl
source flow/lib.tcl
source flow/ewu_tile/setup.tcl
set_thread_count $ewu::threads
set out [ewu::build_dir]
set corner $::env(EWU_CORNER)
set stage $::env(EWU_VIEWS_FROM)

# One corner a session, because with several loaded every view gets the slow clock-to-output.
set ewu::corners [list $corner]
ewu::read_timing
ewu::open_stage $stage

# The constraints are read without drivers, which write_timing_model would fold into every arc,
# and with the scan enable free, so that its arcs stay in the view.
set ::ewu_views 1
set built [expr {$stage ni {floorplan pdn place}}]
if {$built} {
    set ::clock_tree_built 1
}
read_sdc $ewu::flow_sdc
if {$built} {
    set_propagated_clock [all_clocks]
}
if {[file exists $out/$stage.spef]} {
    read_spef $out/$stage.spef
} else {
    ewu::set_parasitics
    estimate_parasitics -placement
}

# The source latency belongs to the top, so only the tile's own tree counts.
set_clock_latency -source 0 [all_clocks]
ewu::say "writing the $corner timing view from $stage"
write_timing_model -library_name ewu_tile_$corner -cell_name ewu_tile $out/ewu_tile_$corner.lib

if {$corner eq "ss"} {
    ewu::say "writing the abstract from $stage"
    write_abstract_lef -bloat_occupied_layers $out/ewu_tile.lef
}
