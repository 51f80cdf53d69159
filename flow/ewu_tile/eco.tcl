# Tile timing ECO

source flow/config.tcl
source flow/lib.tcl
source flow/ewu_tile/setup.tcl
set_thread_count $ewu::threads
set out [ewu::build_dir]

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

# The input buffer of a crossing drives the whole M5 wire down the tile (about 15 fF), so it is the one to size.
# BUFx12f brings 2.3 fF to the pin, which the 4 fF port load of the tile above still covers.
set crossings 0
foreach inst [$block getInsts] {
    if {![string match port_in_* [$inst getName]]} {
        continue
    }
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match port_out_* [$load getName]]} {
            continue
        }
        if {[get_property [get_pins [$load getName]/Y] slack_max] < 15.0} {
            replace_cell [$inst getName] BUFx12f_ASAP7_75t_SL
            incr crossings
            break
        }
    }
}
ewu::say "eco: $crossings crossing input buffers sized to BUFx12f"

# size the drivers of slow buffered nets
set slew_limit 300.0
foreach cell [get_cells -filter "ref_name=~BUF*"] {
    set output [get_pins -of_objects $cell -filter "direction==output"]
    set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $output] -filter "direction==input"]
    if {[llength $loads] < 16} {
        continue
    }
    set worst 0.0
    foreach pin $loads {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst < $slew_limit} {
        continue
    }
    set flavour [lindex [split [get_property $cell ref_name] _] end]
    ewu::say [format "eco: %s drives %d pins at up to %.1f ps, sized to BUFx12f" [get_full_name $cell] [llength $loads] $worst]
    replace_cell $cell BUFx12f_ASAP7_75t_$flavour
}

# repair what is left
repair_timing -setup -setup_margin $ewu::setup_margin -max_utilization $ewu::max_utilization

# Keep hold buffers off the port nets, where they would sit in front of a crossing's own buffer and eat its budget.
# Repair to 8 ps above the tile's margin: rerouting the repaired nets took 6.4 ps of hold at FF from the first
# ECO, and flat timing read a tile's own paths 2.5 ps worse than the tile alone.
set port_nets {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        $net setDoNotTouch 1
        lappend port_nets $net
    }
}
set slvt_cells [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $slvt_cells
repair_timing -hold -hold_margin [expr {$ewu::hold_margin + 8}] -max_utilization $ewu::max_utilization
unset_dont_use $slvt_cells
foreach net $port_nets {
    $net setDoNotTouch 0
}
ewu::report_stage eco_sized

# legalize the new and resized cells only
set changed [ewu::legalize_changed $before]
ewu::say "eco: [llength $changed] cells added or resized"

# Drop the wires of every signal net on a changed cell. The resizer has already dropped those of the nets it edited.
set rerouted [ewu::drop_wires $changed SIGNAL]
ewu::say "eco: $rerouted more nets to route again"
global_route -end_incremental -guide_file $out/eco.guide

# detailed route, again where the router finds a pin without an access point
ewu::route_eco eco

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
