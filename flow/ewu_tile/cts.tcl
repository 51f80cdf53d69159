# Tile clock tree

source flow/config.tcl
source flow/lib.tcl
source flow/ewu_tile/setup.tcl
set_thread_count $ewu::threads
set out [ewu::build_dir]

ewu::read_timing
ewu::open_stage place
read_sdc $ewu::flow_sdc
ewu::set_parasitics
ewu::set_dont_use_cells
set slvt_cells [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $slvt_cells

# build the tree from the clock pin through every clock gate
clock_tree_synthesis -root_buf $ewu::cts_root -buf_list $ewu::cts_buffers \
    -sink_clustering_enable -balance_levels
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# Read the constraints again with the tree built, so that the port budgets count from its mean arrival.
set ::clock_tree_built 1
read_sdc $ewu::flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# Clock each scan chain's lockup latch from one level above its leaf. The latches drive the tile's scan
# outputs, so they count among the port registers whose arrival must stay near the mean, and the leaves
# along the south edge reached them 50.1 ps after that mean, against 50 ps.
set block [ord::get_db_block]
set raised 0
foreach inst [$block getInsts] {
    if {![string match scan_lockup_* [$inst getName]]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    set leaf [[$clock_pin getNet] getFirstOutput]
    if {$leaf eq "NULL" || ![string match BUF* [[[$leaf getInst] getMaster] getName]]} {
        continue
    }
    set upper [[[$leaf getInst] findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $upper
    incr raised
}
estimate_parasitics -placement
ewu::say "$raised lockup latches clocked a level above their leaves"
ewu::report_stage cts_tree
ewu::report_clock cts_tree

# repair setup, where SLVT may serve, then hold with LVT buffers
unset_dont_use $slvt_cells
repair_timing -setup -setup_margin $ewu::setup_margin -max_utilization $ewu::max_utilization -repair_tns 100
set_dont_use $slvt_cells
repair_timing -hold -hold_margin $ewu::hold_margin -max_utilization $ewu::max_utilization
detailed_placement
check_placement -verbose

# join the new cells to the supplies, then report and save
global_connect
estimate_parasitics -placement
ewu::report_stage cts
ewu::report_clock cts
ewu::save_stage cts
