# Tile power grid

source flow/config.tcl
source flow/lib.tcl
source flow/ewu_tile/setup.tcl
set_thread_count $ewu::threads
set out [ewu::build_dir]

ewu::open_stage floorplan
source $out/pin_columns.tcl

# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps, with the M6 straps as the tile's supply pins
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width $ewu::rail_width -followpins
add_pdn_stripe -grid tile -layer M2 -width $ewu::rail_width -followpins

# Each M5 pair is centred on a pin column boundary, so that no strap lies on a pin track.
# pdngen takes the offset to the centre of the first strap.
set core_left [expr {[[[ord::get_db_block] getCoreArea] xMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set pair [expr {2 * $ewu::m5_strap_width + $ewu::m5_strap_spacing}]
set offset [expr {fmod($pin_column_edge - $pair / 2 + $ewu::m5_strap_width / 2 - $core_left, $pin_column_pitch)}]
if {$offset < 0} {
    set offset [expr {$offset + $pin_column_pitch}]
}
add_pdn_stripe -grid tile -layer M5 -width $ewu::m5_strap_width -spacing $ewu::m5_strap_spacing \
    -pitch $pin_column_pitch -offset $offset
add_pdn_stripe -grid tile -layer M6 -width $ewu::m6_strap_width -spacing $ewu::m6_strap_spacing \
    -pitch $ewu::m6_strap_pitch -offset [expr {$ewu::m6_strap_pitch / 2}]
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

# check that the grid of every supply is whole, before the cells are placed on it
foreach net {VDD VSS} {
    check_power_grid -floorplanning -net $net
}
ewu::save_stage pdn
