# Top power grid

source flow/config.tcl
source flow/lib.tcl
source flow/ewu_top/setup.tcl
set_thread_count $ewu::threads
set out [ewu::build_dir]

ewu::open_stage floorplan

# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps of the strip and the channels, with the M9 straps as the bump pins
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $ewu::rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $ewu::rail_width -followpins
add_pdn_stripe -grid top -layer M5 -width $ewu::m5_strap_width -spacing $ewu::m5_strap_spacing \
    -pitch $ewu::m6_strap_pitch -offset 0.3
add_pdn_stripe -grid top -layer M6 -width $ewu::m6_strap_width -spacing $ewu::m6_strap_spacing \
    -pitch $ewu::m6_strap_pitch -offset 0.513

# M7 over the whole die joins the tiles' M6, and M8 and M9 carry the bump array
add_pdn_stripe -grid top -layer M7 -width $ewu::m7_strap_width -spacing $ewu::m7_strap_spacing \
    -pitch $ewu::m7_strap_pitch -offset [expr {$ewu::m7_strap_pitch / 2}]
add_pdn_stripe -grid top -layer M8 -width $ewu::bump_strap_width -spacing [expr {$ewu::bump_pitch / 2 - $ewu::bump_strap_width}] \
    -pitch $ewu::bump_pitch -offset [expr {$ewu::bump_pitch / 4}]
add_pdn_stripe -grid top -layer M9 -width $ewu::bump_strap_width -spacing [expr {$ewu::bump_pitch / 2 - $ewu::bump_strap_width}] \
    -pitch $ewu::bump_pitch -offset [expr {$ewu::bump_pitch / 4}]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The stock via arrays between M6 and M7 and between M8 and M9 break the cut spacing, so they are spread.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $ewu::m7_cut_pitch
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $ewu::m9_cut_pitch

# tiles, whose M6 straps are their supply pins
define_pdn_grid -name tiles -macro -cells $ewu::block_cell -voltage_domains CORE \
    -halo [list $ewu::tile_halo $ewu::tile_halo $ewu::tile_halo $ewu::tile_halo]
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch $ewu::m7_cut_pitch
pdngen

# check that the grid of every supply is whole, before the cells are placed on it
foreach net {VDD VSS} {
    check_power_grid -floorplanning -net $net
}
ewu::save_stage pdn
