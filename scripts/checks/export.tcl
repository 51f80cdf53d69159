# Netlist, parasitics and chains of one level

source scripts/checks/common.tcl
source scripts/checks/scan_trace.tcl

run_check "export [optional EWU_CHECK_LEVEL] [optional EWU_CHECK_STAGE]" {
    set level [setting EWU_CHECK_LEVEL]
    set stage [setting EWU_CHECK_STAGE]
    set output [setting EWU_CHECK_OUTPUT]
    source flow/config.tcl
    source flow/lib.tcl
    source flow/$level/setup.tcl
    set_thread_count 4
    file mkdir [file dirname $output]

    # read one corner, which the wire estimate does not depend on
    set ewu::corners ss
    ewu::read_timing $ewu::block_views
    set database [expr {[info exists ::env(EWU_CHECK_DB)] ? $::env(EWU_CHECK_DB) : "build/$level/$stage.odb"}]
    say "reading $database"
    read_db [input_file $database]

    say "writing $output.v"
    write_verilog -remove_cells [list {*}$ewu::fill_cells $ewu::tap_cell] $output.v

    # estimate the wires before extraction
    if {$stage ni {eco final}} {
        say "estimating the wires of the $stage stage into $output.spef"
        ewu::set_parasitics
        estimate_parasitics -placement -spef_file $output.spef
    }

    # list the chains
    say "tracing the scan chains"
    set stream [open $output.chains w]
    foreach chain [scan::level_chains $level] {
        set index [dict get $chain index]
        if {[dict get $chain problem] ne ""} {
            close $stream
            error "chain $index [dict get $chain problem]"
        }
        if {[dict get $chain end] ne [list port [dict get $chain output]]} {
            close $stream
            error "chain $index ends at [lindex [dict get $chain end] 1], not [dict get $chain output]"
        }
        set line [list chain $index [dict get $chain input] [dict get $chain output] \
            flops [dict get $chain flops] inversions [dict get $chain inversions]]
        if {[dict exists $chain tile_chain]} {
            lappend line tile_chain [dict get $chain tile_chain]
        }
        puts $stream $line
        say $line
    }
    close $stream
} written
