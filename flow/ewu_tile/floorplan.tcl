# Tile floorplan

source flow/config.tcl
source flow/lib.tcl
source flow/ewu_tile/setup.tcl
source scripts/port_buffers.tcl
source scripts/scan_swap.tcl
set_thread_count $ewu::threads
set out [ewu::build_dir]

# read the netlist
ewu::read_physical
ewu::read_timing
read_verilog $out/synth.v
link_design $ewu::top
read_sdc $ewu::flow_sdc
ewu::set_dont_use_cells

# size the outline from the synthesized cell area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# The width is kept to the block grid, a multiple of both the site and the M5 track,
# so that every copy of the tile sits on the same tracks in the top.
set grid_x $ewu::block_grid
set row 0.27
set margin_x $ewu::core_margin_x
set margin_y $ewu::core_margin_y
if {[llength $ewu::tile_outline]} {
    lassign $ewu::tile_outline width height
} else {
    set core_area [expr {$cell_area / $ewu::tile_utilization}]
    set width [expr {$grid_x * round(sqrt($core_area * $ewu::tile_aspect) / $grid_x) + 2 * $margin_x}]
    set height [expr {$row * round($core_area / ($width - 2 * $margin_x) / $row) + 2 * $margin_y}]
}
ewu::say [format "synthesized area %.1f um2, outline %.3f x %.3f um" $cell_area $width $height]
initialize_floorplan -site $ewu::site \
    -die_area [list 0 0 $width $height] \
    -core_area [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]]
source $ewu::tracks_tcl

# Pin columns run from west to east. Lane 0 of every slot goes to the west half and lane 1 to the east
# half, slot 0 innermost, so that a feedthrough moves by exactly one column from north to south.
set columns {}
for {set slot 7} {$slot >= 0} {incr slot -1} {
    lappend columns [concat \
        [bits north_op_in [expr {32 * $slot}] [expr {32 * $slot + 15}]] \
        [bits north_res_out [expr {16 * $slot}] [expr {16 * $slot + 7}]]]
}
set centre [concat [bits north_scan_in 0 3] [bits north_scan_ret_out 0 3] [bits north_max_out 0 14] \
    [bits north_bc_in 0 25] core_clk [bits north_bc_in 26 74]]
foreach {first last} {0 19 20 39 40 58 59 78 79 98} {
    lappend columns [lrange $centre $first $last]
}
for {set slot 0} {$slot <= 7} {incr slot} {
    lappend columns [concat \
        [bits north_op_in [expr {32 * $slot + 16}] [expr {32 * $slot + 31}]] \
        [bits north_res_out [expr {16 * $slot + 8}] [expr {16 * $slot + 15}]]]
}

# the south pin that each north pin feeds in the tile below
proc south_partner {name} {
    if {$name eq "core_clk"} {
        return south_chain_end
    }
    regexp {^(\w+)\[(\d+)\]$} $name -> port bit
    set partners {north_op_in {south_op_out 224} north_bc_in {south_bc_out 75} north_res_out {south_res_in 112}
        north_max_out {south_max_in 15} north_scan_in {south_scan_out 4} north_scan_ret_out {south_scan_ret_in 4}}
    lassign [dict get $partners $port] partner count
    if {$bit >= $count} {
        return ""
    }
    return "$partner\[$bit\]"
}

# Columns share one pitch, and the M5 straps run on the column boundaries between them.
# The clock pin is put on the track nearest the middle of the edge.
set track_pitch 0.048
set track_offset 0.012
set count [llength $columns]
set pitch [expr {int(floor($ewu::pin_band * $width / $track_pitch / $count)) - 1}]
set strap_pair [expr {2 * $ewu::m5_strap_width + $ewu::m5_strap_spacing}]
if {($pitch - 47) * $track_pitch < $strap_pair + 0.4} {
    error "pin columns of $pitch tracks leave no room for the M5 straps"
}
set pin_tracks {}
for {set column 0} {$column < $count} {incr column} {
    set pins [lindex $columns $column]
    set first [expr {$column * $pitch + ($pitch - (2 * [llength $pins] - 1)) / 2}]
    foreach pin $pins {
        dict set pin_tracks $pin $first
        incr first 2
    }
}
set middle [expr {round(($width / 2 - $track_offset) / $track_pitch)}]
set shift [expr {$middle - [dict get $pin_tracks core_clk]}]

# place the pins on M5 at both edges
set pin_size [list $ewu::pin_width $ewu::pin_length]
set placed 0
dict for {pin track} $pin_tracks {
    set x [expr {$track_offset + $track_pitch * ($track + $shift)}]
    place_pin -pin_name $pin -layer $ewu::pin_layer -location [list $x $height] -pin_size $pin_size -force_to_die_boundary
    incr placed
    set partner [south_partner $pin]
    if {$partner ne ""} {
        place_pin -pin_name $partner -layer $ewu::pin_layer -location [list $x 0] -pin_size $pin_size -force_to_die_boundary
        incr placed
    }
}
set ports [llength [$block getBTerms]]
if {$placed != $ports} {
    error "placed $placed pins of $ports ports"
}
ewu::say "placed $placed pins in $count columns of $pitch tracks"

# keep the strap grid for the power stage
set grid [open $out/pin_columns.tcl w]
puts $grid "set pin_column_pitch [expr {$pitch * $track_pitch}]"
puts $grid "set pin_column_edge [expr {$track_offset + $track_pitch * ($shift - 0.5)}]"
close $grid

# buffer the ports and split the ties
buffer_every_port $ewu::buffer_cell {core_clk}
set tie_low [get_lib_pins */[lindex $ewu::tie_low 0]/[lindex $ewu::tie_low 1]]
set tie_high [get_lib_pins */[lindex $ewu::tie_high 0]/[lindex $ewu::tie_high 1]]
repair_tie_fanout -separation 0.5 [lindex $tie_low 0]
repair_tie_fanout -separation 0.5 [lindex $tie_high 0]

# swap in the scan flops
swap_scan_flops [port_inner_net {north_bc_in[74]}]

# taps and end caps
tapcell -distance $ewu::tap_distance -tapcell_master $ewu::tap_cell -endcap_master $ewu::tap_cell

# report and save
report_design_area
ewu::save_stage floorplan
