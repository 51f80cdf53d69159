# Strip and row 0 in flat timing

source scripts/checks/common.tcl
source scripts/checks/flat_design.tcl

set corner $::env(EWU_CORNER)
set output $::env(EWU_OUTPUT)
load_flat_design $corner
read_sdc constraints/ewu_top.func.sdc
set_propagated_clock [all_clocks]

# Compare nominal arrivals, as the clock check does, so the derates come out.
unset_timing_derate

# mean core_clk arrival of the strip's registers and of row 0's, and the earliest and latest arrival of
# the strip's registers and of the tiles', from which the ECO judges the total skew
set sums {}
set ranges {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    set inst [$pin instance]
    if {[string match ICG* [get_property $inst ref_name]]} {
        continue
    }
    set name [get_full_name $inst]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        error "no clock arrival at [get_full_name $pin]"
    }
    if {[regexp {^u_tile_} $name]} {
        dict lappend ranges tiles $arrival
        if {![regexp {^u_tile_c\d+_r0/} $name]} {
            continue
        }
        set group row0
    } else {
        dict lappend ranges strip $arrival
        set group strip
    }
    dict lappend sums $group $arrival
}
foreach group {strip row0} {
    if {![dict exists $sums $group]} {
        error "found no $group registers on core_clk"
    }
    set times [dict get $sums $group]
    set $group [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
set lines [list [format "%s strip_minus_row0 %.1f" $corner [expr {$strip - $row0}]]]
foreach group {strip tiles} {
    set times [dict get $ranges $group]
    lappend lines [format "%s %s_range %.1f %.1f" $corner $group [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
say [format "%s: strip mean %.1f ps, row 0 mean %.1f ps" $corner $strip $row0]
set stream [open $output a]
foreach line $lines {
    say $line
    puts $stream $line
}
close $stream
