# Top placement

source flow/config.tcl
source flow/lib.tcl
source flow/ewu_top/setup.tcl
source scripts/port_buffers.tcl
source scripts/scan_stitch.tcl
set_thread_count $ewu::threads
set out [ewu::build_dir]

ewu::read_timing $ewu::block_views
ewu::open_stage pdn
read_sdc $ewu::flow_sdc
ewu::set_parasitics
ewu::set_dont_use_cells
set slvt_cells [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $slvt_cells

# place once to order the scan chains
global_placement -density $ewu::top_place_density
file delete -force $out/reports/scan_chains.txt
# Chains 8 and 9 take the core_clk flops and chain 10 the fabric_clk flops, chosen by their clock,
# since flat names follow the nets that the flops drive. Each name is escaped to match only itself.
set fabric_flops {}
foreach cell [all_registers -clock fabric_clk -edge_triggered -cells] {
    set name [[sta::sta_to_db_inst $cell] getName]
    lappend fabric_flops [string map {\\ \\\\ \[ \\\[ \] \\\] * \\* ? \\?} $name]
}
ewu::say "scan: [llength $fabric_flops] flops on fabric_clk"
stitch_scan_chains [bits scan_in 8 9] [bits scan_out 8 9] core_clk \
    $ewu::lockup_latch $ewu::scan_row_height $out/reports/scan_chains.txt {} $fabric_flops
stitch_scan_chains [bits scan_in 10 10] [bits scan_out 10 10] fabric_clk \
    $ewu::lockup_latch $ewu::scan_row_height $out/reports/scan_chains.txt $fabric_flops {}
global_connect
ewu::save_stage place_stitched

# place again with the chains, driven by timing and routing
global_placement -skip_initial_place -timing_driven -routability_driven -density $ewu::top_place_density
place_port_buffers
global_connect
ewu::save_stage place_global

# buffer and size for slew, load and fanout
estimate_parasitics -placement
repair_design -max_utilization $ewu::max_utilization -slew_margin $ewu::slew_margin
repair_tie_fanout -separation 0.5 [lindex [get_lib_pins */[lindex $ewu::tie_low 0]/[lindex $ewu::tie_low 1]] 0]
repair_tie_fanout -separation 0.5 [lindex [get_lib_pins */[lindex $ewu::tie_high 0]/[lindex $ewu::tie_high 1]] 0]
detailed_placement
ewu::save_stage place_resized
estimate_parasitics -placement
ewu::report_stage place_resized

# repair setup at both corners, where SLVT may serve
unset_dont_use $slvt_cells
repair_timing -setup -setup_margin $ewu::setup_margin -max_utilization $ewu::max_utilization -repair_tns 100
set_dont_use $slvt_cells
ewu::say [format "SLVT share after setup repair %.1f%%" [expr {100.0 * [ewu::slvt_share]}]]

# Repair hold with LVT buffers. The broadcast runs on through every tile of its column, so its hold is
# fixed inside the tile and no top buffer may delay it.
set broadcast [get_nets -of_objects [get_pins {u_tile_c*_r0/north_bc_in[*]}]]
set_dont_touch $broadcast
repair_timing -hold -hold_margin $ewu::top_hold_margin -max_utilization $ewu::max_utilization
unset_dont_touch $broadcast
detailed_placement
check_placement -verbose

# join the new cells to the supplies, then report and save
global_connect
estimate_parasitics -placement
ewu::report_stage place
ewu::save_stage place
