# Top floorplan

source flow/config.tcl
source flow/lib.tcl
source flow/ewu_top/setup.tcl
source scripts/port_buffers.tcl
source scripts/scan_swap.tcl
set_thread_count $ewu::threads
set out [ewu::build_dir]

# read the netlist with the tiles as blocks
ewu::read_physical $ewu::block_lefs
ewu::read_timing $ewu::block_views
read_verilog $out/synth.v
link_design $ewu::top
read_sdc $ewu::flow_sdc
ewu::set_dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Tile origins keep to the block grid across and to the rows upward, and the channels round down to them.
proc up {value step} {
    return [expr {$step * ceil($value / $step - 1e-6)}]
}
proc down {value step} {
    return [expr {$step * floor($value / $step + 1e-6)}]
}
set grid $ewu::block_grid
set row 0.27
set tile [[ord::get_db] findMaster $ewu::block_cell]
set tile_width [expr {[$tile getWidth] / double($dbu)}]
set tile_height [expr {[$tile getHeight] / double($dbu)}]
set margin_x [up $ewu::die_margin $grid]
set margin_y [up $ewu::die_margin $row]
set channel_x [down $ewu::channel $grid]
set channel_y [down $ewu::channel $row]
set strip [up $ewu::strip_height $row]
set columns $ewu::tile_columns
set rows $ewu::tile_rows

# die: two columns below the strip, with a channel under the strip and between rows and columns
set width [expr {2 * $margin_x + $columns * $tile_width + ($columns - 1) * $channel_x}]
set height [expr {2 * $margin_y + $rows * ($tile_height + $channel_y) + $strip}]
ewu::say [format "die %.3f x %.3f um, tiles %.3f x %.3f um" $width $height $tile_width $tile_height]
initialize_floorplan -site $ewu::site \
    -die_area [list 0 0 $width $height] \
    -core_area [list $ewu::core_margin_x $ewu::core_margin_y [expr {$width - $ewu::core_margin_x}] [expr {$height - $ewu::core_margin_y}]]
source $ewu::tracks_tcl

# place every tile upright, row 0 under the strip
set placed 0
foreach inst [$block getInsts] {
    if {![regexp {^u_tile_c(\d+)_r(\d+)$} [$inst getName] -> column tile_row]} {
        continue
    }
    set x [expr {$margin_x + $column * ($tile_width + $channel_x)}]
    set y [expr {$margin_y + ($rows - 1 - $tile_row) * ($tile_height + $channel_y)}]
    $inst setOrient R0
    $inst setOrigin [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    incr placed
}
if {$placed != $columns * $rows} {
    error "placed $placed tiles of [expr {$columns * $rows}]"
}
set strip_bottom [expr {$height - $margin_y - $strip}]
ewu::say [format "placed %d tiles, strip from y %.3f" $placed $strip_bottom]

# the x of each tile pin, relative to the tile
set tile_pins {}
foreach mterm [$tile getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            dict set tile_pins [$mterm getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        }
    }
}

# north: each element above its column in the tile's slot order, the scales and the clock in the middle
set pin_size [list $ewu::pin_width $ewu::pin_length]
proc north_pin {name x} {
    global height pin_size
    place_pin -pin_name $name -layer $ewu::pin_layer -location [list $x $height] -pin_size $pin_size -force_to_die_boundary
}
for {set column 0} {$column < $columns} {incr column} {
    set origin [expr {$margin_x + $column * ($tile_width + $channel_x)}]
    for {set bit 0} {$bit < 256} {incr bit} {
        set slot [expr {$bit / 32}]
        set lane [expr {($bit % 32) / 16}]
        set element [expr {16 * $column + 2 * $slot + $lane}]
        set operand [expr {($bit % 16) < 8 ? "a" : "b"}]
        set x [expr {$origin + [dict get $tile_pins "north_op_in\[$bit\]"]}]
        north_pin "s_axis_${operand}_tdata\[[expr {8 * $element + $bit % 8}]\]" $x
    }
}
set middle [list {*}[bits s_axis_a_tdata 256 263] s_axis_a_tvalid s_axis_a_tready core_clk \
    s_axis_b_tready s_axis_b_tvalid {*}[bits s_axis_b_tdata 256 263]]
set track 0.048
set first [expr {round(($width / 2 - 0.012) / $track) - 2 * ([llength $middle] / 2)}]
foreach name $middle {
    north_pin $name [expr {0.012 + $track * $first}]
    incr first 2
}

# east: the result stream packed beside the strip, on M4 and M6 in turn
proc side_pins {names edge top pitch} {
    global width
    set x [expr {$edge eq "east" ? $width : 0}]
    set y $top
    set index 0
    foreach name $names {
        set layer [lindex $ewu::side_layers [expr {$index % 2}]]
        place_pin -pin_name $name -layer $layer -location [list $x $y] \
            -pin_size [list $ewu::pin_length $ewu::side_pin_width] -force_to_die_boundary
        set y [expr {$y - $pitch}]
        incr index
    }
}
set results [list m_axis_tvalid m_axis_tlast m_axis_tready {*}[bits m_axis_tdata 0 263]]
set top_y [expr {$height - $margin_y}]
# Pack the pins at four M4 tracks, so that the output FIFO's head gathers at the strip's east end
# within about 50 um of m_axis_tready.
set pitch 0.192
side_pins $results east $top_y $pitch

# west: register bank, interrupt, scan, the fabric clock and both resets beside the strip
set bank [list {*}[bits s_axil_awaddr 0 11] s_axil_awvalid s_axil_awready {*}[bits s_axil_wdata 0 31] \
    {*}[bits s_axil_wstrb 0 3] s_axil_wvalid s_axil_wready {*}[bits s_axil_bresp 0 1] s_axil_bvalid s_axil_bready \
    fabric_clk fabric_rst_n core_rst_n irq \
    {*}[bits s_axil_araddr 0 11] s_axil_arvalid s_axil_arready {*}[bits s_axil_rdata 0 31] {*}[bits s_axil_rresp 0 1] \
    s_axil_rvalid s_axil_rready scan_en scan_mode {*}[bits scan_in 0 10] {*}[bits scan_out 0 10]]
side_pins $bank west $top_y $pitch

set unplaced 0
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        incr unplaced
        puts "unplaced pin [$bterm getName]"
    }
}
if {$unplaced} {
    error "$unplaced pins were not placed"
}
ewu::say "placed [llength [$block getBTerms]] pins"

# buffer the ports and split the ties
buffer_every_port $ewu::buffer_cell {core_clk fabric_clk}
set tie_low [get_lib_pins */[lindex $ewu::tie_low 0]/[lindex $ewu::tie_low 1]]
set tie_high [get_lib_pins */[lindex $ewu::tie_high 0]/[lindex $ewu::tie_high 1]]
repair_tie_fanout -separation 0.5 [lindex $tie_low 0]
repair_tie_fanout -separation 0.5 [lindex $tie_high 0]

# swap in the scan flops, leaving the synchronizers' first stages
swap_scan_flops [port_inner_net scan_en]

# taps and end caps, with the rows cut around the tiles
tapcell -distance $ewu::tap_distance -tapcell_master $ewu::tap_cell -endcap_master $ewu::tap_cell \
    -halo_width_x $ewu::tile_halo -halo_width_y $ewu::tile_halo

report_design_area
ewu::save_stage floorplan
