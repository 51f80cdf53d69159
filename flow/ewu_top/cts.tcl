# Top clock tree

source flow/config.tcl
source flow/lib.tcl
source flow/ewu_top/setup.tcl
set_thread_count $ewu::threads
set out [ewu::build_dir]

ewu::read_timing $ewu::block_views
ewu::open_stage place
read_sdc $ewu::flow_sdc
ewu::set_parasitics
ewu::set_dont_use_cells
set slvt_cells [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $slvt_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $ewu::htree_buffer]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Add a fixed clock buffer at a place in um, fed from a net, and move the given loads onto its output.
proc clock_buffer {name x y input loads} {
    global block dbu buffer_master site_width row_height
    set inst [odb::dbInst_create $block $buffer_master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    foreach load $loads {
        $load disconnect
        $load connect $output
    }
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    set left [expr {$site_width * round(($x * $dbu - [$buffer_master getWidth] / 2.0) / $site_width)}]
    set bottom [expr {$row_height * round(($y * $dbu - $row_height / 2.0) / $row_height)}]
    $inst setLocation [expr {int($left)}] [expr {int($bottom)}]
    $inst setPlacementStatus FIRM
    return $inst
}

# the tile clock pins and the rest of the core clock's loads
set root [[$block findBTerm core_clk] getNet]
set tile_pins {}
set strip_pins {}
foreach iterm [$root getITerms] {
    if {[regexp {^u_tile_c(\d+)_r(\d+)$} [[$iterm getInst] getName] -> column row]} {
        dict set tile_pins $row $column $iterm
    } else {
        lappend strip_pins $iterm
    }
}

# Tile rows sit one pitch apart below the strip, and every leaf sits where the column channel
# crosses the row channel above its row, so that both tiles of a row are the same distance away.
set first [[$block findInst u_tile_c0_r0] getBBox]
set second [[$block findInst u_tile_c1_r0] getBBox]
set lower [[$block findInst u_tile_c0_r1] getBBox]
set middle_x [expr {([$first xMax] + [$second xMin]) / 2.0 / $dbu}]
set pitch_y [expr {([$first yMin] - [$lower yMin]) / double($dbu)}]
set channel_y [expr {([$first yMin] - [$lower yMax]) / double($dbu)}]
set row0_y [expr {[$first yMax] / double($dbu) + $channel_y / 2}]

# Build from the leaves up. Row 0's leaf also feeds the strip's tap, which the tree builder extends to the strip's registers.
set rows $ewu::tile_rows
set tap [clock_buffer clock_strip_tap $middle_x [expr {$row0_y + $channel_y / 4}] $root $strip_pins]
set level {}
for {set row 0} {$row < $rows} {incr row} {
    set loads [list [dict get $tile_pins $row 0] [dict get $tile_pins $row 1]]
    if {$row == 0} {
        lappend loads [$tap findITerm A]
    }
    set y [expr {$row0_y - $row * $pitch_y}]
    lappend level [list $y [clock_buffer clock_leaf_r$row $middle_x $y $root $loads]]
}

# join pairs upward until one root is left
set depth 0
while {[llength $level] > 1} {
    set upper {}
    foreach {a b} $level {
        set y [expr {([lindex $a 0] + [lindex $b 0]) / 2}]
        set loads [list [[lindex $a 1] findITerm A] [[lindex $b 1] findITerm A]]
        lappend upper [list $y [clock_buffer clock_h${depth}_[llength $upper] $middle_x $y $root $loads]]
    }
    set level $upper
    incr depth
}

# trunk from the pin down the column channel, one repeater a trunk step
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_y [expr {[$pin_box yMin] / double($dbu)}]
lassign [lindex $level 0] root_y load
set steps [expr {int(ceil(($pin_y - $root_y) / $ewu::htree_step)) - 1}]
for {set step 1} {$step <= $steps} {incr step} {
    set y [expr {$root_y + $step * ($pin_y - $root_y) / ($steps + 1)}]
    set load [clock_buffer clock_trunk_$step $middle_x $y $root [list [$load findITerm A]]]
}
ewu::say "H-tree: $rows leaves, $depth levels above them, $steps trunk repeaters"

# Keep the tree's buffers and nets from the tree builder and the repairs, but for the tap's net, where the strip's tree grows.
set tree [get_cells clock_*]
set_dont_touch $tree
foreach inst $tree {
    if {[get_name $inst] ne "clock_strip_tap"} {
        set_dont_touch [get_nets -of_objects [get_pins [get_name $inst]/Y]]
    }
}

# The strip's own trees grow from the tap, behind every clock gate and from the fabric clock's pin.
# The names go over as one plain string, since the tree builder splits it at spaces and a Tcl list would brace them.
set clock_roots [list [[[$tap findITerm Y] getNet] getName] [[[$block findBTerm fabric_clk] getNet] getName]]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend clock_roots [[[$inst findITerm GCLK] getNet] getName]
    }
}
clock_tree_synthesis -clk_nets [join $clock_roots] -root_buf $ewu::cts_root -buf_list $ewu::cts_buffers \
    -sink_clustering_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# Read the constraints again with the tree built, so that the port budgets count from its mean arrival.
set ::clock_tree_built 1
read_sdc $ewu::flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
ewu::report_stage cts_tree
ewu::report_clock cts_tree

# repair setup, where SLVT may serve, then hold with LVT buffers
unset_dont_use $slvt_cells
repair_timing -setup -setup_margin $ewu::setup_margin -max_utilization $ewu::max_utilization -repair_tns 100
set_dont_use $slvt_cells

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
ewu::report_stage cts
ewu::report_clock cts
ewu::save_stage cts
