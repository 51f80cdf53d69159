# Top ECO route and outputs

# route in detail, or hand the stage to a new session
if {![ewu::route_eco eco flow/ewu_top/eco.tcl]} {
    return
}

# Fill after routing, since fillers placed ahead of the router on a routed block leave it too little room.
filler_placement $ewu::fill_cells

# join every cell to the supplies
set held [ewu::join_supplies]
ewu::say "eco: $held dont_touch cells joined to the supplies"

# Write the layout and the database before extraction, which drops the router's patches.
ewu::write_layout eco
ewu::save_stage eco

# extract, report and stream out
ewu::extract eco
report_strip eco
clock_pin_slew eco
write_sdc -no_timestamp $out/eco.sdc
ewu::stream eco

# start the second round where the first left a timing or electrical miss
if {$eco_round == 1} {
    set misses {}
    foreach corner $ewu::corners {
        foreach {kind path} {setup max hold min} {
            set slack [expr {1e12 * [sta::worst_slack_scene $corner $path]}]
            if {$slack < 0} {
                lappend misses [format "%s %s %.1f ps" $kind $corner $slack]
            }
        }
    }
    # Rerouting can also take a long net past the slew limit (8 data pins of the output FIFO at 325.8 ps
    # against 320 ps in clean_r6's first round), which the second round's repair_design mends.
    set slews [sta::max_slew_violation_count]
    set loads [sta::max_capacitance_violation_count]
    if {$slews > 0} {
        lappend misses "$slews pins over their slew limit"
    }
    if {$loads > 0} {
        lappend misses "$loads pins over their capacitance limit"
    }
    if {[llength $misses]} {
        ewu::say "eco: [join $misses {, }] left, so a second round starts from this layout"
        exec env -u EWU_ECO_RETRY -u EWU_ECO_TRIED EWU_ECO_ROUND=2 openroad -no_splash -exit flow/ewu_top/eco.tcl \
            >@ stdout 2>@ stderr
    }
}
