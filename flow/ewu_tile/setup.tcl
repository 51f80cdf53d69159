# Tile setup

namespace eval ewu {
    variable level ewu_tile
    variable top ewu_tile
    variable rtl [concat [lsort [glob rtl/lib/*.v]] [lsort [glob rtl/tile/*.v]]]
    variable keep_modules {ewu_lane}
    # ODB keeps the escapes of the flattened names
    variable west_cells {lane\\\[0\\\]*}
    variable east_cells {lane\\\[1\\\]*}
    variable flow_sdc constraints/ewu_tile.flow.sdc
    variable func_sdc constraints/ewu_tile.func.sdc
    variable top_layer M6
    variable block_lefs {}
    variable block_views {}
    variable block_gds {}
    # lane 0, lane 1, port buffers, chain register
    variable picture_groups {lane??0??.* lane??1??.* port_* north_max_out*}
}
