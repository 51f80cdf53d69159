# Flat clock figures of one corner

source scripts/checks/common.tcl
source scripts/checks/flat_design.tcl

set corner [setting EWU_CORNER]
set tiles [load_flat_design $corner]
read_sdc [input_file constraints/ewu_top.func.sdc]
set_propagated_clock [all_clocks]
unset_timing_derate

# H-tree arrival at each tile, at the first cell inside behind its clock pin
set pins {}
foreach tile $tiles {
    set arrival ""
    set slew ""
    foreach pin [get_pins -quiet -of_objects [get_nets $tile/core_clk]] {
        if {[get_property $pin direction] eq "input" && [string is double -strict [get_property $pin arrival_max_rise]]} {
            set arrival [get_property $pin arrival_max_rise]
            set slew [get_property $pin slew_max]
            break
        }
    }
    if {$arrival eq ""} {
        error "found no clock arrival inside $tile"
    }
    lappend pins [list $tile $arrival $slew]
}
set times [lmap entry $pins {lindex $entry 1}]
puts [format "%s tile clock pins: arrival %.1f to %.1f ps, mean %.1f ps, slew up to %.1f ps" $corner \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [tcl::mathfunc::max {*}[lmap entry $pins {lindex $entry 2}]]]
foreach entry [lsort -index 0 $pins] {
    puts [format "  %-14s %.1f ps, slew %.1f ps" {*}$entry]
}

# insertion, skew and clock pin slew over every register of core_clk
set arrivals {}
set worst_slew 0.0
set worst_pin ""
foreach pin [all_registers -clock core_clk -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
    }
    if {[string match ICG* [get_property [$pin instance] ref_name]]} {
        continue
    }
    lappend arrivals [get_property $pin arrival_max_rise]
}
set earliest [tcl::mathfunc::min {*}$arrivals]
set latest [tcl::mathfunc::max {*}$arrivals]
puts [format "%s core_clk registers: %d, insertion %.1f to %.1f ps, skew %.1f ps" $corner [llength $arrivals] $earliest $latest \
    [expr {$latest - $earliest}]]
puts [format "%s clock pin slew: worst %.1f ps at %s" $corner $worst_slew $worst_pin]
