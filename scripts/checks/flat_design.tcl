# Flat design in OpenSTA

source flow/config.tcl
source flow/lib.tcl

# Read one corner's cells, the top and the tile netlists, and the parasitics of every level.
# The tile's parasitics are read once for each of its sixteen instances.
proc load_flat_design {corner} {
    set tile_netlist [input_file [setting EWU_CHECK_TILE_NETLIST]]
    set tile_spef [input_file [setting EWU_CHECK_TILE_SPEF]]
    set top_netlist [input_file [setting EWU_CHECK_TOP_NETLIST]]
    set top_spef [input_file [setting EWU_CHECK_TOP_SPEF]]
    sta::set_thread_count 4

    say "reading the $corner cells"
    foreach library [ewu::liberty $corner] {
        read_liberty [input_file $library]
    }
    say "reading $top_netlist and $tile_netlist"
    read_verilog $tile_netlist
    read_verilog $top_netlist
    link_design ewu_top

    set tiles {}
    foreach inst [get_cells u_tile_c*_r*] {
        if {[regexp {^u_tile_c\d+_r\d+$} [get_full_name $inst]]} {
            lappend tiles [get_full_name $inst]
        }
    }
    if {[llength $tiles] != 16} {
        error "found [llength $tiles] tile instances, not 16"
    }
    say "reading $top_spef, and $tile_spef for each of the [llength $tiles] tiles"
    read_spef $top_spef
    foreach tile [lsort $tiles] {
        read_spef -path $tile $tile_spef
    }
    return [lsort $tiles]
}

# The level that a register belongs to: a tile instance, or top.
proc level_of {name} {
    if {[regexp {^(u_tile_c\d+_r\d+)/} $name -> tile]} {
        return $tile
    }
    return top
}
