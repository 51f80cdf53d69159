# Flat clock insertion and skew

source scripts/checks/common.tcl
source scripts/checks/flat_design.tcl

run_check "check-clock [optional EWU_CHECK_CORNER] ([optional EWU_CHECK_SOURCE])" {
    set corner [setting EWU_CHECK_CORNER]
    set report [setting EWU_CHECK_REPORT]

    # set the specification's limits
    set insertion_limit 595.0
    set skew_limit 100.0
    # The strip and row 0 boundary was budgeted with 40 ps of skew, and its hold margin rests on that,
    # so the two mean arrivals are held to 40 ps and not to the 100 ps of the whole array.
    set boundary_limit 40.0

    load_flat_design $corner
    read_sdc [input_file constraints/ewu_top.func.sdc]
    set_propagated_clock [all_clocks]

    # Insertion and skew are nominal figures, so the derates come out.
    unset_timing_derate

    say "measuring the clock arrival at every register"
    set arrivals {}
    set skipped 0
    foreach pin [all_registers -clock_pins] {
        set inst [$pin instance]
        if {[string match ICG* [get_property $inst ref_name]]} {
            continue
        }
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} {
            incr skipped
            continue
        }
        set clock [get_name [lindex $clocks 0]]
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            error "no clock arrival at [get_full_name $pin]"
        }
        dict lappend arrivals $clock [list [level_of [get_full_name $inst]] $arrival]
    }
    if {$skipped} {
        fail "$skipped register clock pins see no clock or more than one"
    }
    if {![dict exists $arrivals core_clk] || ![dict exists $arrivals fabric_clk]} {
        error "found no registers on [expr {[dict exists $arrivals core_clk] ? "fabric_clk" : "core_clk"}]"
    }

    set stream [open $report w]
    puts $stream "corner $corner, [setting EWU_CHECK_SOURCE]"
    dict for {clock entries} $arrivals {
        set times {}
        foreach entry $entries {
            lappend times [lindex $entry 1]
        }
        set latest [tcl::mathfunc::max {*}$times]
        set earliest [tcl::mathfunc::min {*}$times]
        set skew [expr {$latest - $earliest}]
        set line [format "%s: %d registers, insertion %.1f to %.1f ps, skew %.1f ps" $clock [llength $times] $earliest $latest $skew]
        say $line
        puts $stream $line
        if {$latest > $insertion_limit} {
            fail [format "%s insertion delay %.1f ps is over %.0f ps" $clock $latest $insertion_limit]
        }
        if {$skew > $skew_limit} {
            fail [format "%s skew %.1f ps is over %.0f ps" $clock $skew $skew_limit]
        }
    }

    # average each level
    set sums {}
    foreach entry [dict get $arrivals core_clk] {
        lassign $entry level arrival
        dict lappend sums $level $arrival
    }
    set means {}
    dict for {level times} $sums {
        dict set means $level [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    puts $stream "mean core_clk arrival (ps) by row and column"
    for {set row 0} {$row < 8} {incr row} {
        set line "row $row:"
        foreach column {0 1} {
            set tile u_tile_c${column}_r$row
            if {![dict exists $means $tile]} {
                error "found no registers of $tile on core_clk"
            }
            append line [format " %.1f" [dict get $means $tile]]
        }
        say $line
        puts $stream $line
    }

    # compare the strip with row 0
    if {![dict exists $means top]} {
        error "found no strip registers on core_clk"
    }
    set strip [dict get $means top]
    set row0 [expr {([dict get $means u_tile_c0_r0] + [dict get $means u_tile_c1_r0]) / 2}]
    set line [format "strip to row 0: strip mean %.1f ps, row 0 mean %.1f ps, difference %.1f ps" $strip $row0 [expr {$strip - $row0}]]
    say $line
    puts $stream $line
    close $stream
    if {abs($strip - $row0) > $boundary_limit} {
        fail [format "the strip is clocked %.1f ps %s row 0, over the %.0f ps budget" [expr {abs($strip - $row0)}] \
            [expr {$strip > $row0 ? "after" : "before"}] $boundary_limit]
    }
    say "wrote $report"
}
