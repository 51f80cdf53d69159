# Top clock tree

source flow/config.tcl
source flow/lib.tcl
source flow/ewu_top/setup.tcl
set_thread_count $ewu::threads
set out [ewu::build_dir]
source flow/ewu_top/clock.tcl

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

# take the tile clock pins off the clock net
set root [[$block findBTerm core_clk] getNet]
set tile_pins {}
foreach iterm [$root getITerms] {
    if {[regexp {^u_tile_c(\d+)_r(\d+)$} [[$iterm getInst] getName] -> column row]} {
        dict set tile_pins $row $column $iterm
        $iterm disconnect
    }
}

# The top's clock buffers may be SLVT, which shortens the H-tree and the strip's tree alike.
unset_dont_use $slvt_cells

# Build the strip's trees from the clock ports through every clock gate, as the tile builds its own.
# This runs before the H-tree exists, so that the tree builder balances the gated branches and never
# buffers the trunk again. Leaf clusters of up to 20 sinks within 25 um left 70 ps of clock slew at TT
# on the far sinks of the north skids, so the clusters hold at most 10 sinks within 15 um, the leaves
# are BUFx8 or larger, and the tree is built for the slew limit at SS.
configure_cts_characterization -max_slew $ewu::clock_slew_target
clock_tree_synthesis -root_buf $ewu::cts_root -buf_list $ewu::cts_buffers -sink_clustering_enable \
    -sink_clustering_size 10 -sink_clustering_max_diameter 15 -sink_clustering_buffer $ewu::cts_leaf_buffer
set strip_roots [$root getITerms]

# Tile rows sit one pitch apart below the strip. The H-tree runs down the column channel, and each
# tile's leaf sits in the row channel above its tile, right over the tile's clock pin. The global router
# keeps a net that drives register clock pins, as a leaf's does, on the signal layers, and one row's
# leaf net from the column channel to both tiles ran 100 um on M2 with 70 ps of slew at the pins;
# the H-tree's nets, which drive only buffers, stay on the clock layers.
set first [[$block findInst u_tile_c0_r0] getBBox]
set second [[$block findInst u_tile_c1_r0] getBBox]
set lower [[$block findInst u_tile_c0_r1] getBBox]
set middle_x [expr {([$first xMax] + [$second xMin]) / 2.0 / $dbu}]
set pitch_y [expr {([$first yMin] - [$lower yMin]) / double($dbu)}]
set channel_y [expr {([$first yMin] - [$lower yMax]) / double($dbu)}]
set row0_y [expr {[$first yMax] / double($dbu) + $channel_y / 2}]

# build from the leaves up; each entry of a level holds a y and the inputs that its node drives
set rows $ewu::tile_rows
set level {}
set leaves 0
for {set row 0} {$row < $rows} {incr row} {
    set y [expr {$row0_y - $row * $pitch_y}]
    set inputs {}
    dict for {column pin} [dict get $tile_pins $row] {
        set box [$pin getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set leaf [clock_buffer clock_leaf_r${row}_c$column $x $y $root [list $pin]]
        lappend inputs [$leaf findITerm A]
        incr leaves
    }
    lappend level [list $y $inputs]
}

# join pairs upward until one root is left
set depth 0
while {[llength $level] > 1} {
    set upper {}
    foreach {a b} $level {
        set y [expr {([lindex $a 0] + [lindex $b 0]) / 2}]
        set inst [clock_buffer clock_h${depth}_[llength $upper] $middle_x $y $root [concat [lindex $a 1] [lindex $b 1]]]
        lappend upper [list $y [list [$inst findITerm A]]]
    }
    set level $upper
    incr depth
}

# Run the trunk from the pin down the column channel. Its first repeater sits right below the pin,
# because the port's weak driver would otherwise take a whole trunk step of wire. The trunk runs
# beside the tree, not on its line: on one line its wires took the tracks next to those that feed
# rows 0 to 3, and the coupling between them put rows 0 to 3 about 30 ps after rows 4 to 7.
set trunk_x [expr {$middle_x + 2.5}]
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set top_y [expr {[$pin_box yMin] / double($dbu) - $channel_y / 2}]
lassign [lindex $level 0] root_y loads
set steps [expr {max(1, round(($top_y - $root_y) / $ewu::htree_step))}]
for {set step 1} {$step <= $steps} {incr step} {
    set y [expr {$root_y + $step * ($top_y - $root_y) / $steps}]
    set loads [list [[clock_buffer clock_trunk_$step $trunk_x $y $root $loads] findITerm A]]
}

ewu::say "H-tree: $leaves leaves, $depth levels above them, $steps trunk repeaters"

# The strip's tree, with its wide clock gate branches, takes about 90 ps longer than the tile's own,
# so the strip is tapped one level higher than row 0's leaf. Its tap is a twin of the node that feeds
# rows 0 to 3, beside it on the same net, and the strip then lines up with row 0 at both corners.
set twin [$block findInst clock_h1_0]
set twin_y [expr {[lindex [$twin getLocation] 1] / double($dbu) + $row_height / double($dbu) * 4.5}]
clock_buffer clock_strip_tap $middle_x $twin_y [[$twin findITerm A] getNet] $strip_roots

# Route the trunk and the H-tree's nets in the column channel by a rule of their own on M4 to M7. On the
# upright layers M5 and M7, which carry their long runs, the wires take the first width above the minimum
# that the layer's width table lists (0.12 um on M5, 0.16 um on M7), which cuts their resistance to a fifth,
# with the spacing that the layer's spacing table asks for a wire that wide. M4 and M6 keep the default
# width at double spacing, since the deck forbids an M4 wire whose width is an even multiple of the
# minimum (M4.W.3). The nets that reach out to the leaves keep the default rule: at double width they
# jogged through the crowded channel above row 0 and left six markers of the rect-only rule on M5. The
# rule is read back, since create_ndr leaves a malformed list at the default width with only a warning.
set tech [ord::get_db_tech]
set tech_dbu [$tech getDbUnitsPerMicron]
set wide {M5 M7}
set widths {}
set spacings {}
set expected {}
foreach layer {M4 M5 M6 M7} {
    set tech_layer [$tech findLayer $layer]
    set width [$tech_layer getWidth]
    if {$layer in $wide} {
        set width [expr {round([next_listed_width $layer [expr {double($width) / $tech_dbu}]] * $tech_dbu)}]
    }
    set spacing [expr {max(2 * [$tech_layer getSpacing], [$tech_layer getSpacing $width])}]
    lappend widths $layer [expr {double($width) / $tech_dbu}]
    lappend spacings $layer [expr {double($spacing) / $tech_dbu}]
    dict set expected $layer [list $width $spacing]
}
create_ndr -name htree -width $widths -spacing $spacings
set htree_rule [$block findNonDefaultRule htree]
dict for {layer sizes} $expected {
    set tech_layer [$tech findLayer $layer]
    set layer_rule [$htree_rule getLayerRule $tech_layer]
    lassign $sizes width spacing
    if {$layer_rule eq "NULL" || [$layer_rule getWidth] * $tech_dbu != $width * $dbu
        || [$layer_rule getSpacing] * $tech_dbu != $spacing * $dbu} {
        error "the H-tree's rule on $layer is not $width wide at $spacing spacing (tech units)"
    }
}
ewu::say "H-tree rule: widths $widths, spacings $spacings (um)"
set ruled 0
foreach inst [$block getInsts] {
    if {![regexp {^clock_(trunk|h\d)} [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    set to_leaf 0
    foreach iterm [$net getITerms] {
        if {[string match clock_leaf_* [[$iterm getInst] getName]]} {
            set to_leaf 1
        }
    }
    if {!$to_leaf} {
        assign_ndr -ndr htree -net [$net getName]
        incr ruled
    }
}
ewu::say "H-tree: $ruled nets on the H-tree's rule"

# keep the H-tree from the repairs
set tree [get_cells clock_*]
set_dont_touch $tree
set_dont_touch [get_nets -of_objects [get_pins -of_objects $tree -filter "direction == output"]]

# Repair long clock wires and legalize. Some H-tree buffers land on tap cells, so they move with the
# rest by a few sites and are fixed only then.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement
foreach inst [$block getInsts] {
    if {[string match clock_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

ewu::say "[trim_latency_buffers] branches of the strip's tree moved past a latency buffer"

# Pull the strip's outliers in toward its mean, on the slow corner's arrivals. The tree builder leaves
# a few registers on upper branches, which get buffers ahead of their clock pins, and a late leaf
# buffer moves up one level of its own branch, never past a clock gate.
set leaves {}
set times {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    set cell [get_property [$pin instance] ref_name]
    if {$cell eq $ewu::block_cell || [string match ICG* $cell]} {
        continue
    }
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set arrival [get_property $pin arrival_max_rise]
    dict lappend leaves [get_full_name $driver] [list $pin $arrival]
    lappend times $arrival
}
set strip_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set trimmed 0
dict for {driver entries} $leaves {
    foreach entry $entries {
        lassign $entry pin arrival
        for {set count 0} {$arrival < $strip_mean - $ewu::strip_early_limit && $count < 6} {incr count} {
            insert_buffer -buffer_cell $ewu::buffer_cell -load_pins $pin -buffer_name strip_trim_[incr trimmed]
            estimate_parasitics -placement
            set arrival [get_property $pin arrival_max_rise]
        }
    }
}
set raised 0
dict for {driver entries} $leaves {
    set late 0.0
    foreach entry $entries {
        set late [expr {max($late, [lindex $entry 1])}]
    }
    set leaf [sta::sta_to_db_inst [[get_pins $driver] instance]]
    if {$late < $strip_mean + 15 || ![string match BUF* [[$leaf getMaster] getName]]} {
        continue
    }
    set parent [[[$leaf findITerm A] getNet] getFirstOutput]
    if {$parent eq "NULL" || ![string match BUF* [[[$parent getInst] getMaster] getName]]} {
        continue
    }
    set upper [[[$parent getInst] findITerm A] getNet]
    if {[string match clock_* [$upper getName]]} {
        continue
    }
    [$leaf findITerm A] disconnect
    [$leaf findITerm A] connect $upper
    incr raised
}
estimate_parasitics -placement
ewu::say [format "strip mean %.1f ps: %d trim buffers, %d leaf buffers raised a level" $strip_mean $trimmed $raised]

# Bring every clock pin within the slew target at SS: larger buffers first, then a leaf beside each pin
# that a long wire still reaches, so that the repairs below see the tree as it will stay.
estimate_parasitics -placement
size_clock_drivers
size_clock_gates

# Sizing drops the estimate of the nets it touches, which would hide their long wires.
estimate_parasitics -placement
add_far_leaves
detailed_placement
foreach inst [$block getInsts] {
    if {[string match clock_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# Move branches past latency buffers again, now that the far clock pins have their leaves.
ewu::say "[trim_latency_buffers] more branches of the strip's tree moved past a latency buffer"

# Read the constraints again with the tree built, so that the port budgets count from its mean arrival.
set ::clock_tree_built 1
read_sdc $ewu::flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Feed the strip's tap from whichever of the two upper H-tree nodes brings the strip nearest to row 0
# at SS, then delay it with buffers while it still runs early. The strip's depth follows its widest gated
# branch, which the RTL sets, so the tap cannot be chosen in advance.
proc strip_offset {} {
    estimate_parasitics -placement
    lassign [strip_and_row0 ss] strip row0
    return [expr {$strip - $row0}]
}
unset_dont_touch $tree
unset_dont_touch [get_nets -of_objects [get_pins -of_objects $tree -filter "direction == output"]]
set tap_input [[$block findInst clock_strip_tap] findITerm A]
set lower [$tap_input getNet]
set upper [[[[$lower getFirstOutput] getInst] findITerm A] getNet]
set best $lower
set best_offset [strip_offset]
$tap_input disconnect
$tap_input connect $upper
set offset [strip_offset]
ewu::say [format "strip tap: %.1f ps from row 0 on [$lower getName], %.1f ps on [$upper getName]" $best_offset $offset]
if {abs($offset) < abs($best_offset)} {
    set best $upper
    set best_offset $offset
} else {
    $tap_input disconnect
    $tap_input connect $lower
}
set delays 0
while {$best_offset < -15 && $delays < 3} {
    lassign [[$block findInst clock_strip_tap] getLocation] x y
    set delay [clock_buffer clock_strip_delay_$delays [expr {$x / double($dbu)}] [expr {$y / double($dbu) - 2 * $row_height / double($dbu)}] \
        [$tap_input getNet] [list $tap_input]]
    set tap_input [$delay findITerm A]
    incr delays
    set best_offset [strip_offset]
    ewu::say [format "strip tap: %.1f ps from row 0 with %d delay buffers" $best_offset $delays]
}
if {$delays} {
    detailed_placement
    foreach inst [$block getInsts] {
        if {[string match clock_strip_delay_* [$inst getName]]} {
            $inst setPlacementStatus FIRM
        }
    }
}

set tree [get_cells clock_*]
set_dont_touch $tree
set_dont_touch [get_nets -of_objects [get_pins -of_objects $tree -filter "direction == output"]]
read_sdc $ewu::flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
ewu::report_stage cts_tree
ewu::report_clock cts_tree
report_strip cts_tree
clock_pin_slew cts_tree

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

# join the new cells to the supplies
ewu::join_supplies

# report and save
estimate_parasitics -placement
ewu::report_stage cts
ewu::report_clock cts
report_strip cts
clock_pin_slew cts
ewu::save_stage cts
