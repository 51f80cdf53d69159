# Flat design in OpenSTA

source flow/config.tcl
source flow/lib.tcl

# read one corner, both netlists and the parasitics of every instance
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
    check_annotation
    return [lsort $tiles]
}

# A SPEF whose names miss the netlist leaves nets without parasitics, and the timing then looks too good.
# Only a driver whose net reaches nothing else, such as a dummy load of the tree, may stay without them.
proc check_annotation {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        error "cannot read the parasitic annotation report"
    }
    set missing {}
    set open 0
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} {
            continue
        }
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            lappend missing $name
            continue
        }
        set net [$pin net]
        if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] > 1} {
            lappend missing $name
        } else {
            incr open
        }
    }
    say "parasitics on every loaded net, $open open driver outputs without"
    if {[llength $missing]} {
        error "[llength $missing] drivers have no parasitics, the first [lindex $missing 0]"
    }
}

# name the level of a register
proc level_of {name} {
    if {[regexp {^(u_tile_c\d+_r\d+)/} $name -> tile]} {
        return $tile
    }
    return top
}
