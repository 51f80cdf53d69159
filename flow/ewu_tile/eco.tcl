# Tile timing ECO

source flow/config.tcl
source flow/lib.tcl
source flow/ewu_tile/setup.tcl
set_thread_count $ewu::threads
set out [ewu::build_dir]

ewu::read_timing
ewu::open_stage final
set ::clock_tree_built 1
read_sdc $ewu::flow_sdc
set_propagated_clock [all_clocks]
foreach corner $ewu::corners {
    read_spef -corner $corner $out/final.spef
}
ewu::report_stage eco_start
set block [ord::get_db_block]

# note every cell and its master before the repair
remove_fillers
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# repair on the extracted parasitics
set_routing_layers -signal $ewu::min_layer-$ewu::top_layer -clock $ewu::clock_min_layer-$ewu::top_layer
global_route -start_incremental
repair_timing -setup -setup_margin $ewu::setup_margin -max_utilization $ewu::max_utilization
repair_timing -hold -hold_margin $ewu::hold_margin -max_utilization $ewu::max_utilization

# Lock the cells that kept their master, so that only new and resized cells move in legalization.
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

# Drop the wires of every net on a changed cell, so that the router rebuilds them.
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
global_route -end_incremental -guide_file $out/eco.guide
filler_placement $ewu::fill_cells
global_connect
detailed_route -output_drc $out/reports/eco_drc.rpt -verbose 1
ewu::say "router violations: [detailed_route_num_drvs]"
ewu::save_stage eco
