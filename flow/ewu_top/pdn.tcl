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

# Tiles, whose M6 straps are their supply pins. The core grid stops at this grid's halo, and a rail that
# lies on that edge gets no via, so the halo ends half a row short of the rows above and below each tile.
set row_height [expr {[[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set halo_y [expr {$ewu::tile_halo - $row_height / 2}]
define_pdn_grid -name tiles -macro -cells $ewu::block_cell -voltage_domains CORE \
    -halo [list $ewu::tile_halo $halo_y $ewu::tile_halo $halo_y]
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch $ewu::m7_cut_pitch
pdngen

# check that the grid of every supply is whole, before the cells are placed on it
foreach net {VDD VSS} {
    check_power_grid -floorplanning -net $net
}

# Find the strip and the channels from the tiles, and check by query that every rail in them has a via
# at each crossing strap of its net, and that both supplies run M6 straps through each of them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $ewu::block_cell} {
        lappend tiles [$inst getBBox]
    }
}
set core [$block getCoreArea]
set lefts [lsort -integer -unique [lmap box $tiles {$box xMin}]]
set rights [lsort -integer -unique [lmap box $tiles {$box xMax}]]
set bottoms [lsort -integer -unique [lmap box $tiles {$box yMin}]]
set tops [lsort -integer -unique [lmap box $tiles {$box yMax}]]
set channels [list strip [list [$core xMin] [lindex $tops end] [$core xMax] [$core yMax]]]
for {set index 1} {$index < [llength $bottoms]} {incr index} {
    lappend channels "row channel $index" [list [$core xMin] [lindex $tops [expr {$index - 1}]] [$core xMax] [lindex $bottoms $index]]
}
lappend channels "column channel" [list [lindex $rights 0] [$core yMin] [lindex $lefts end] [lindex $tops end]]

set faults 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set rails {}
    set straps {}
    set horizontal {}
    set vias {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                if {[[$via getBottomLayer] getName] eq $ewu::min_layer} {
                    dict lappend vias [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}]
                }
                continue
            }
            set layer [[$box getTechLayer] getName]
            set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {$layer eq $ewu::min_layer} {
                lappend rails $shape
            } elseif {$layer eq "M5"} {
                lappend straps $shape
            } elseif {$layer eq "M6"} {
                lappend horizontal $shape
            }
        }
    }

    # Every rail gets a via to M5 at least once a strap pitch along its length.
    set pitch [expr {round($ewu::m6_strap_pitch * $dbu)}]
    set short 0
    foreach rail $rails {
        lassign $rail x0 y0 x1 y1
        set y [expr {($y0 + $y1) / 2}]
        set points [list $x0]
        if {[dict exists $vias $y]} {
            foreach x [lsort -integer [dict get $vias $y]] {
                if {$x >= $x0 && $x <= $x1} {
                    lappend points $x
                }
            }
        }
        lappend points $x1
        set gap 0
        for {set index 1} {$index < [llength $points]} {incr index} {
            set gap [expr {max($gap, [lindex $points $index] - [lindex $points [expr {$index - 1}]])}]
        }
        if {[llength $points] == 2 || $gap > $pitch} {
            incr short
            if {$short <= 5} {
                puts [format "rail of %s at y %.3f from x %.3f to %.3f: %d vias, %.3f um between two" $net_name \
                    [expr {$y / double($dbu)}] [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] \
                    [expr {[llength $points] - 2}] [expr {$gap / double($dbu)}]]
            }
        }
    }
    ewu::say "$net_name: [llength $rails] rails, [expr {[llength $rails] - $short}] joined to M5 once a strap pitch"
    incr faults $short

    # M6 straps of both supplies in the strip and each channel
    foreach {name area} $channels {
        lassign $area ax0 ay0 ax1 ay1
        set found 0
        foreach shape $horizontal {
            lassign $shape x0 y0 x1 y1
            if {$y0 >= $ay0 && $y1 <= $ay1 && $x0 < $ax1 && $x1 > $ax0} {
                incr found
            }
        }
        if {$found == 0} {
            puts "$name has no M6 strap of $net_name"
            incr faults
        }
    }
}
if {$faults} {
    error "$faults rails or channels are not joined to the grid"
}
ewu::say "strip and [expr {[llength $channels] / 2 - 1}] channels: every rail joined, both supplies on M6"
ewu::save_stage pdn
