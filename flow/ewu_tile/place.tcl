# Tile placement

source flow/config.tcl
source flow/lib.tcl
source flow/ewu_tile/setup.tcl
source scripts/port_buffers.tcl
source scripts/scan_stitch.tcl
set_thread_count $ewu::threads
set out [ewu::build_dir]

ewu::read_timing
ewu::open_stage pdn
read_sdc $ewu::flow_sdc
ewu::set_parasitics
ewu::set_dont_use_cells

# Keep SLVT out of everything but setup repair, so that LVT stays first.
set slvt_cells [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $slvt_cells

# Start from the quadratic placement with lane 0 pressed into the west half and lane 1 into the east half.
# The placer keeps that split, which region fences could not give without losing the repair buffers.
global_placement -skip_nesterov_place -density $ewu::place_density
set core [[ord::get_db_block] getCoreArea]
set west [$core xMin]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isFixed]} {
        continue
    }
    lassign [$inst getLocation] x y
    if {[string match $ewu::west_cells [$inst getName]]} {
        $inst setLocation [expr {$west + ($x - $west) / 2}] $y
    } elseif {[string match $ewu::east_cells [$inst getName]]} {
        $inst setLocation [expr {$middle + ($x - $west) / 2}] $y
    }
}

# place once to order the scan chains
file delete -force $out/reports/scan_chains.txt
global_placement -skip_initial_place -density $ewu::place_density \
    -pad_left $ewu::place_padding -pad_right $ewu::place_padding
set chains [expr {$ewu::scan_chains - 1}]
stitch_scan_chains [bits north_scan_in 0 $chains] [bits south_scan_out 0 $chains] core_clk \
    $ewu::lockup_latch $ewu::scan_row_height $out/reports/scan_chains.txt
global_connect
ewu::save_stage place_stitched

# place again with the chains, driven by timing and routing
global_placement -skip_initial_place -timing_driven -routability_driven -density $ewu::place_density \
    -pad_left $ewu::place_padding -pad_right $ewu::place_padding
place_port_buffers
global_connect
ewu::save_stage place_global

# buffer and size for slew, load and fanout
estimate_parasitics -placement
repair_design -max_utilization $ewu::max_utilization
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

# repair hold at the fast corner with LVT buffers
repair_timing -hold -hold_margin $ewu::hold_margin -max_utilization $ewu::max_utilization
detailed_placement
check_placement -verbose

# join the new cells to the supplies, then report and save
global_connect
estimate_parasitics -placement
ewu::report_stage place
ewu::save_stage place
