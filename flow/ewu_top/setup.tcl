# Top setup

namespace eval ewu {
    variable level ewu_top
    variable top ewu_top
    # The tile comes in as a black box from its own timing view.
    variable rtl [concat [lsort [glob rtl/lib/*.v]] [lsort [glob rtl/top/*.v]]]
    variable keep_modules {}
    variable flow_sdc constraints/ewu_top.flow.sdc
    variable func_sdc constraints/ewu_top.func.sdc
    variable top_layer M7
    variable block_lefs {build/ewu_tile/ewu_tile.lef}
    variable block_views {build/ewu_tile/ewu_tile_CORNER.lib}
    variable block_gds {build/ewu_tile/eco.gds}
    variable block_cell ewu_tile
    # SLVT clock buffers keep the top's insertion, which the tile's own tree adds to, within its limit.
    variable cts_root BUFx12_ASAP7_75t_SL
    variable cts_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
    variable htree_buffer BUFx16f_ASAP7_75t_SL
    variable cts_leaf_buffer BUFx8_ASAP7_75t_SL
    variable strip_delay_buffer BUFx4_ASAP7_75t_L
    # a clock wire longer than this in um gets a leaf buffer beside its far pin
    variable clock_far_wire 30.0
    # A strip register earlier than this in ps below the strip's mean gets a buffer ahead of its clock pin.
    # The tiles' own registers reach 33 ps below their mean (clean_r7), so a strip register earlier than
    # 30 ps would set the array's earliest arrival.
    variable strip_early_limit 30
    # The ECO's tap keeps the strip's mean within this of row 0's at every corner, 10 ps inside the
    # specification's 40 ps budget, and within it delays the strip only where that lowers the total skew.
    variable strip_offset_target 30
    # clock pin slew at SS, with 15 ps of margin to the sign-off's 60 ps at TT
    variable clock_slew_target 45
    # Slew is repaired to 25% under the limit before routing, since the extracted wires of long and
    # high-fanout nets ran up to 24% slower than the estimate (397 ps against 320 ps in clean_r6).
    variable slew_margin 25
    # tiles, strip registers, port buffers
    variable picture_groups {u_tile_* u_* port_*}
}
