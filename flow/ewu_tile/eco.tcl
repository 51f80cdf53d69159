# Tile timing ECO

source flow/config.tcl
source flow/lib.tcl
source flow/ewu_tile/setup.tcl
set_thread_count $ewu::threads
set out [ewu::build_dir]

# routed tile with its own extraction
ewu::read_timing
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
# Repair to 2 ps above the tile's margin, so that the rerouted nets still leave it.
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
repair_timing -hold -hold_margin [expr {$ewu::hold_margin + 2}] -max_utilization $ewu::max_utilization
unset_dont_use $slvt_cells
foreach net $port_nets {
    $net setDoNotTouch 0
}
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
set rerouted {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        dict set rerouted [$net getName] 1
    }
}

# The router stopped on alpha[23]/SI with DRT-1231 (no access point) while the old wire of its untouched net stayed.
set scan_net [$block findNet _198_]
odb::dbWire_destroy [$scan_net getWire]
dict set rerouted [$scan_net getName] 1
ewu::say "eco: [dict size $rerouted] nets to route again"

global_route -end_incremental -guide_file $out/eco.guide

# detailed route
detailed_route -output_drc $out/reports/eco_drc.rpt -verbose 1
ewu::say "router violations: [detailed_route_num_drvs]"

# fill and join the supplies
filler_placement $ewu::fill_cells
global_connect

# Hold the scan enable low again for the report, as in function, which leaves its multicycle nothing to cover.
set_case_analysis 0 [get_ports {north_bc_in[74]}]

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
