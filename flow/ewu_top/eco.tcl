# Top timing ECO

source flow/config.tcl
source flow/lib.tcl
source flow/ewu_top/setup.tcl
set_thread_count $ewu::threads
set out [ewu::build_dir]

# routed top with its own extraction
ewu::read_timing $ewu::block_views
ewu::open_stage final
set ::clock_tree_built 1
read_sdc $ewu::flow_sdc
set_propagated_clock [all_clocks]
ewu::set_parasitics
ewu::set_dont_use_cells
foreach corner $ewu::corners {
    read_spef -corner $corner $out/final.spef
}

ewu::report_stage eco_start
set block [ord::get_db_block]

# note every cell and its master
remove_fillers
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
set_routing_layers -signal $ewu::min_layer-$ewu::top_layer -clock $ewu::clock_min_layer-$ewu::top_layer
global_route -start_incremental

# Repair slew on the extracted wires, which run slower than the global route's estimate, then setup,
# where SLVT may serve.
repair_design -max_utilization $ewu::max_utilization
repair_timing -setup -setup_margin $ewu::setup_margin -max_utilization $ewu::max_utilization

# Repair hold with LVT buffers, and keep them off the row-0 broadcast, whose hold the tile fixes.
set slvt_cells [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $slvt_cells
set broadcast [get_nets -of_objects [get_pins {u_tile_c*_r0/north_bc_in[*]}]]
set_dont_touch $broadcast
repair_timing -hold -hold_margin $ewu::top_hold_margin -max_utilization $ewu::max_utilization

# The resizer leaves a few scan hops across the strip's tree (RSZ-0064). Each gets a buffer of its
# own in front of its pin, a round at a time, until it meets the margin.
set inserted 0
for {set round 0} {$round < 6} {incr round} {
    set late {}
    foreach pin [all_registers -data_pins] {
        if {[get_property $pin slack_min] < $ewu::top_hold_margin} {
            lappend late [get_full_name $pin]
        }
    }
    if {![llength $late]} {
        break
    }
    foreach name $late {
        insert_buffer -buffer_cell $ewu::buffer_cell -load_pins [get_pins $name] -buffer_name eco_hold_[incr inserted]
    }
    ewu::say "eco: round $round, [llength $late] hold endpoints below the margin"
}
unset_dont_touch $broadcast
unset_dont_use $slvt_cells
ewu::say "eco: $inserted hold buffers in front of pins"
ewu::report_stage eco_sized

# Lock every cell that kept its master, so that only new and resized cells move in legalization.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
        if {![$inst isFixed]} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
ewu::say "eco: [llength $changed] cells added or resized"

# Drop the wires of every net on a changed cell. The resizer has already dropped those of the nets it edited.
set rerouted 0
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
}
ewu::say "eco: $rerouted more nets to route again"
global_route -end_incremental -guide_file $out/eco.guide

# Route, then fill, since fillers placed ahead of the router on a routed block leave it too little room.
detailed_route -output_drc $out/reports/eco_drc.rpt -verbose 1
ewu::say "router violations: [detailed_route_num_drvs]"
filler_placement $ewu::fill_cells

# Join every cell to the supplies. global_connect passes over dont_touch cells, which the H-tree's are,
# so the flag is lifted for it.
set held {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend held $inst
    }
}
global_connect
foreach inst $held {
    $inst setDoNotTouch 1
}
ewu::say "eco: [llength $held] dont_touch cells joined to the supplies"

# Write the layout and the database before extraction, which drops the router's patches.
write_def $out/eco.def
write_verilog -remove_cells [list {*}$ewu::fill_cells $ewu::tap_cell] $out/eco.v
write_verilog -include_pwr_gnd -remove_cells [list {*}$ewu::fill_cells $ewu::tap_cell] $out/eco_pg.v
ewu::save_stage eco

# extract at each corner and report
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $ewu::rcx_rules
write_spef $out/eco.spef
foreach corner $ewu::corners {
    read_spef -corner $corner $out/eco.spef
}
ewu::report_stage eco
ewu::report_clock eco
write_sdc -no_timestamp $out/eco.sdc

# stream out with the cells' own layouts
ewu::say "writing $out/eco.gds"
exec klayout -b -r scripts/def2gds.py -rd tech=$ewu::layer_map \
    -rd lefs=[join [list $ewu::tech_lef {*}$ewu::cell_lefs {*}$ewu::block_lefs]] \
    -rd gds=[join [list {*}$ewu::cell_gds {*}$ewu::block_gds]] \
    -rd design=$ewu::top -rd def_file=$out/eco.def -rd out=$out/eco.gds >@ stdout 2>@ stderr
