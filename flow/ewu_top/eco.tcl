# Top timing ECO

source flow/config.tcl
source flow/lib.tcl
source flow/ewu_top/setup.tcl
set_thread_count $ewu::threads
set out [ewu::build_dir]
source flow/ewu_top/clock.tcl

# The ECO runs in up to two rounds. The first starts from the routed top with its own extraction. Its
# repairs judge new and rerouted nets by estimate, and one such net, from m_axis_tready's port buffer
# across the strip, read 27 ps slower once routed. So where the first round leaves a miss, a second
# round starts from its routed and extracted layout, where those nets have their real wires.
set eco_round [expr {[info exists ::env(EWU_ECO_ROUND)] ? $::env(EWU_ECO_ROUND) : 1}]
set from [expr {$eco_round == 1 ? "final" : "eco"}]
set tag [expr {$eco_round == 1 ? "eco" : "eco_round2"}]

# A retry after DRT-1231 starts from the database that the last session saved.
if {[info exists ::env(EWU_ECO_RETRY)]} {
    ewu::open_clocked eco_retry $ewu::flow_sdc
    ewu::set_parasitics
    ewu::set_dont_use_cells
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    source flow/ewu_top/eco_route.tcl
    exit
}

ewu::open_clocked $from $ewu::flow_sdc
ewu::set_parasitics
ewu::set_dont_use_cells
ewu::read_parasitics $from
ewu::report_stage ${tag}_start
report_strip ${tag}_start
clock_pin_slew ${tag}_start
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# note every cell and its master
remove_fillers
set before [ewu::masters]
set_routing_layers -signal $ewu::min_layer-$ewu::top_layer -clock $ewu::clock_min_layer-$ewu::top_layer
global_route -start_incremental

# In the first round, delay the strip's tap until the strip and row 0 are clocked nearest together at
# both corners, and no further than the total skew allows. The offsets and the earliest and latest
# arrivals of the strip's registers and of the tiles' come from flat timing of the routed top and the
# routed tile, since the tile's timing view misplaces row 0's registers by up to 30 ps. Each delay
# buffer's share is read here at each corner, and moves the strip's arrivals by the change of their mean.
# A delay buffer is kept when it brings the strip nearer to row 0 while the strip is further from it
# than strip_offset_target, or when it lowers the worst total skew while the offset stays within that
# target. In clean_r9 the offset rule alone added a buffer that took the worst offset from 19.7 to
# 13.3 ps and the total skew at SS from about 75 to 90.3 ps, since the strip's latest registers are
# later than the tiles'.
if {$eco_round == 1} {
    set stream [open $out/reports/strip_offset.txt]
    set flat {}
    set ranges {}
    foreach line [split [read $stream] \n] {
        if {[regexp {^(\S+) strip_minus_row0 ([-0-9.]+)$} $line -> corner offset]} {
            dict set flat $corner $offset
        } elseif {[regexp {^(\S+) (strip|tiles)_range ([-0-9.]+) ([-0-9.]+)$} $line -> corner group early late]} {
            dict set ranges $corner $group [list $early $late]
        } elseif {[string trim $line] ne ""} {
            error "eco: unread line in $out/reports/strip_offset.txt: $line"
        }
    }
    close $stream
    foreach corner $ewu::corners {
        if {![dict exists $flat $corner]} {
            error "eco: $out/reports/strip_offset.txt has no offset for $corner"
        }
        foreach group {strip tiles} {
            if {![dict exists $ranges $corner $group]} {
                error "eco: $out/reports/strip_offset.txt has no $group range for $corner"
            }
        }
    }
    proc strip_means {} {
        set means {}
        foreach corner $ewu::corners {
            dict set means $corner [mean_clock_arrival core_clk $corner]
        }
        return $means
    }
    # worst offset over the corners, and worst total skew, with the strip moved from start to means
    proc tap_cost {flat ranges start means} {
        set worst 0.0
        set skew 0.0
        dict for {corner offset} $flat {
            set shift [expr {[dict get $means $corner] - [dict get $start $corner]}]
            set worst [expr {max($worst, abs($offset + $shift))}]
            lassign [dict get $ranges $corner strip] strip_early strip_late
            lassign [dict get $ranges $corner tiles] tiles_early tiles_late
            set late [expr {max($tiles_late, $strip_late + $shift)}]
            set early [expr {min($tiles_early, $strip_early + $shift)}]
            set skew [expr {max($skew, $late - $early)}]
        }
        return [list $worst $skew]
    }
    proc tap_better {trial current} {
        lassign $trial trial_worst trial_skew
        lassign $current worst skew
        set target $ewu::strip_offset_target
        if {$worst > $target} {
            return [expr {$trial_worst < $worst}]
        }
        return [expr {$trial_worst <= $target && $trial_skew < $skew}]
    }
    set start [strip_means]
    set cost [tap_cost $flat $ranges $start $start]
    set tap [[$block findInst clock_strip_tap] findITerm A]
    set delay_master [[ord::get_db] findMaster $ewu::strip_delay_buffer]
    set delays 0
    while {$delays < 6} {
        set name clock_strip_eco_$delays
        set feed [$tap getNet]
        lassign [[$tap getInst] getLocation] x y
        set buffer [clock_buffer $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $feed [list $tap] $delay_master]
        set delayed [$tap getNet]
        $buffer setDoNotTouch 1
        set trial [tap_cost $flat $ranges $start [strip_means]]
        ewu::say [format "eco: strip tap with %d delay buffers would give worst offset %.1f ps, skew %.1f ps" \
            [expr {$delays + 1}] {*}$trial]
        if {![tap_better $trial $cost]} {
            set tap_cell [$tap getInst]
            set feed_held [$feed isDoNotTouch]
            foreach object [list $tap_cell $buffer $feed $delayed] {
                $object setDoNotTouch 0
            }
            $tap disconnect
            odb::dbInst_destroy $buffer
            $tap connect $feed
            odb::dbNet_destroy $delayed
            $tap_cell setDoNotTouch 1
            $feed setDoNotTouch $feed_held
            break
        }
        set cost $trial
        incr delays
    }
    set means [strip_means]
    foreach corner $ewu::corners {
        set moved [expr {[dict get $flat $corner] + [dict get $means $corner] - [dict get $start $corner]}]
        ewu::say [format "eco: strip tap with %d delay buffers, %s flat offset %.1f ps from %.1f ps" \
            $delays $corner $moved [dict get $flat $corner]]
    }
    ewu::say [format "eco: strip tap with %d delay buffers, worst offset %.1f ps, estimated skew %.1f ps" $delays {*}$cost]
}

# Size up each clock buffer that still drives a clock pin beyond the slew target on the extracted wires.
# Leaves are added only in the tree stage: one added here, with the clock nets that it splits routed
# again, left the router at 390 markers and setup at -67.9 ps at SS (top_r7).
size_clock_drivers
clock_pin_slew ${tag}_clock

# Repair slew on the extracted wires, which run slower than the global route's estimate, then setup,
# where SLVT may serve. Setup is repaired to 5 ps, since the new cells' routes move setup by a few ps.
set eco_setup_margin 5
# Slew is repaired with a 10% margin, since the ECO's own reroute moves it again.
repair_design -max_utilization $ewu::max_utilization -slew_margin 10
repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $ewu::max_utilization

# Repair hold with LVT buffers, and keep them off the row-0 broadcast, whose hold the tile fixes.
set slvt_cells [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $slvt_cells
set broadcast [get_nets -of_objects [get_pins {u_tile_c*_r0/north_bc_in[*]}]]
set_dont_touch $broadcast
repair_timing -hold -hold_margin $ewu::top_hold_margin -max_utilization $ewu::max_utilization

# The resizer leaves a few scan hops across the strip's tree (RSZ-0064). Each gets a buffer of its
# own in front of its pin, a round at a time, until it meets the margin. A pin whose setup slack could
# not take a buffer's delay is left as it is: a buffer there took a path from m_axis_tready 14 ps
# past setup at SS.
set inserted 0
set buffer_room 40.0
set kept {}
for {set round 0} {$round < 6} {incr round} {
    set late {}
    foreach pin [all_registers -data_pins] {
        if {[get_property $pin slack_min] < $ewu::top_hold_margin} {
            if {[get_property $pin slack_max] < $eco_setup_margin + $buffer_room} {
                dict set kept [get_full_name $pin] [format "hold %.1f ps, setup %.1f ps" \
                    [get_property $pin slack_min] [get_property $pin slack_max]]
                continue
            }
            lappend late [get_full_name $pin]
        }
    }
    if {![llength $late]} {
        break
    }
    foreach name $late {
        insert_buffer -buffer_cell $ewu::buffer_cell -load_pins [get_pins $name] -buffer_name eco_hold_[incr inserted] \
            -net_name eco_hold_${inserted}_net
    }
    ewu::say "eco: round $round, [llength $late] hold endpoints below the margin"
}
unset_dont_touch $broadcast
unset_dont_use $slvt_cells
ewu::say "eco: $inserted hold buffers in front of pins"
dict for {name slacks} $kept {
    ewu::say "eco: no hold buffer at $name, without room for it in setup ($slacks)"
}
ewu::report_stage ${tag}_sized

# legalize the new and resized cells only
set changed [ewu::legalize_changed $before]
ewu::say "eco: [llength $changed] cells added or resized"

# Drop the wires of every net on a changed cell, clock nets included. The resizer has already dropped
# those of the nets it edited.
set rerouted [ewu::drop_wires $changed {SIGNAL CLOCK}]
ewu::say "eco: $rerouted more nets to route again"

# The router also stopped on pins of unchanged cells beside the changed ones (DRT-1231), whose access
# the old wires around them blocked, and after such a stop one route ended with 385 markers. So the
# signal wires of every standard cell within 1.5 um of a changed cell are dropped as well; their clock
# nets keep their wires and rules.
set reach [expr {round(1.5 * $dbu)}]
set bucket_size [expr {10 * $dbu}]
set buckets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend buckets [expr {[$box xMin] / $bucket_size}],[expr {[$box yMin] / $bucket_size}] $inst
}
set neighbours {}
foreach inst $changed {
    set box [$inst getBBox]
    for {set bx [expr {([$box xMin] - $reach) / $bucket_size - 1}]} {$bx <= ([$box xMax] + $reach) / $bucket_size} {incr bx} {
        for {set by [expr {([$box yMin] - $reach) / $bucket_size - 1}]} {$by <= ([$box yMax] + $reach) / $bucket_size} {incr by} {
            if {![dict exists $buckets $bx,$by]} {
                continue
            }
            foreach other [dict get $buckets $bx,$by] {
                set near [$other getBBox]
                if {[$near xMax] >= [$box xMin] - $reach && [$near xMin] <= [$box xMax] + $reach
                    && [$near yMax] >= [$box yMin] - $reach && [$near yMin] <= [$box yMax] + $reach} {
                    dict set neighbours [$other getName] $other
                }
            }
        }
    }
}

# Keep the wires of every such net that reaches across the H-tree's ruled nets. The router keeps the
# spacing of a wide wire only when it routes that wire: it rerouted col1_bc_in[4] 0.060 um beside the
# trunk's double-width M5, where the layer's table asks 0.072 um, both with the rule's own spacing and
# with the rule raised to the table's (clean_r7). The route stage placed such nets clear of the tree.
set htree_rule [$block findNonDefaultRule htree]
set bands {}
set band_reach [expr {round(1.0 * $dbu)}]
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq $htree_rule} {
        set box [$net getTermBBox]
        lappend bands [list [expr {[$box xMin] - $band_reach}] [expr {[$box yMin] - $band_reach}] \
            [expr {[$box xMax] + $band_reach}] [expr {[$box yMax] + $band_reach}]]
    }
}
set cleared 0
set kept_nets {}
foreach inst [dict values $neighbours] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
            continue
        }
        set box [$net getTermBBox]
        set across 0
        foreach band $bands {
            lassign $band x0 y0 x1 y1
            if {[$box xMin] <= $x1 && [$box xMax] >= $x0 && [$box yMin] <= $y1 && [$box yMax] >= $y0} {
                set across 1
            }
        }
        if {$across} {
            dict set kept_nets [$net getName] 1
            continue
        }
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
ewu::say "eco: [dict size $kept_nets] nets beside them keep their wires across the H-tree"
ewu::say "eco: $cleared signal nets of [dict size $neighbours] cells beside them to route again"
global_route -end_incremental -guide_file $out/eco.guide

source flow/ewu_top/eco_route.tcl
