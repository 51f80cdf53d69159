# Top clock tree procedures

# Measure the strip's mean clock arrival and row 0's registers at one corner. Row 0 counts from its
# clock pins plus the tile view's longest clock tree path, since the tile is a block here. The H-tree
# drives the tile's clock pin with a slower edge than the view assumes, which put row 0's mean in flat
# timing within 1 ps of that longest path, and some 30 ps after the view's midpoint, on the routed top.
proc strip_and_row0 {corner} {
    set stream [open [string map [list CORNER $corner] [lindex $ewu::block_views 0]]]
    set view [read $stream]
    close $stream
    if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"} $view -> inside]} {
        error "the $corner tile view has no clock tree path"
    }
    set strip [mean_clock_arrival core_clk $corner]
    set arrivals {}
    foreach pin [get_pins {u_tile_c*_r0/core_clk}] {
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        lappend arrivals [sta::time_sta_ui [dict get $times core_clk $corner]]
    }
    set row0 [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] + $inside}]
    return [list $strip $row0]
}

# compare the strip with row 0 at each corner
proc report_strip {stage} {
    set summary [open build/$ewu::level/reports/$stage.summary a]
    foreach corner $ewu::corners {
        lassign [strip_and_row0 $corner] strip row0
        set line [format "%s %s strip_mean %.1f row0_mean %.1f strip_minus_row0 %.1f" \
            $stage $corner $strip $row0 [expr {$strip - $row0}]]
        puts $summary $line
        ewu::say $line
    }
    close $summary
}

# Add a clock buffer at a place in um, fed from a net, and move the given loads onto its output.
proc clock_buffer {name x y input loads {master ""}} {
    global block dbu buffer_master site_width row_height
    if {$master eq ""} {
        set master $buffer_master
    }
    set inst [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    # The H-tree's cells and nets are dont_touch, which odb also applies to connections.
    set input_held [$input isDoNotTouch]
    $input setDoNotTouch 0
    foreach load $loads {
        set held [[$load getInst] isDoNotTouch]
        [$load getInst] setDoNotTouch 0
        set net [$load getNet]
        if {$net ne "NULL"} {
            set net_held [$net isDoNotTouch]
            $net setDoNotTouch 0
            $load disconnect
            $net setDoNotTouch $net_held
        }
        $load connect $output
        [$load getInst] setDoNotTouch $held
    }
    [$inst findITerm A] connect $input
    $input setDoNotTouch $input_held
    [$inst findITerm Y] connect $output
    set left [expr {$site_width * round(($x * $dbu - [$master getWidth] / 2.0) / $site_width)}]
    set bottom [expr {$row_height * round(($y * $dbu - $row_height / 2.0) / $row_height)}]
    $inst setLocation [expr {int($left)}] [expr {int($bottom)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# worst slew at the clock pins of the registers, clock gates and tiles
proc clock_pin_slew {stage} {
    set pins [all_registers -clock_pins]
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            continue
        }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
        if {$slew > $ewu::clock_slew_target} {
            incr over
        }
    }
    set line [format "%s clock_pin_slew_max %.1f at %s, %d of %d pins over %s" \
        $stage $worst $worst_pin $over [llength $pins] $ewu::clock_slew_target]
    set summary [open build/$ewu::level/reports/$stage.summary a]
    puts $summary $line
    close $summary
    ewu::say $line
}

# Size up each clock buffer that drives a clock pin beyond the slew target at SS, a step at a time.
proc size_clock_drivers {} {
    global block
    set ladder {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
    set sized 0
    for {set round 0} {$round < 3} {incr round} {
        set drivers {}
        foreach pin [all_registers -clock_pins] {
            set slew [get_property $pin slew_max]
            if {![string is double -strict $slew] || $slew <= $ewu::clock_slew_target} {
                continue
            }
            set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
            if {$driver eq "NULL"} {
                continue
            }
            set step [lsearch $ladder [[[$driver getInst] getMaster] getName]]
            if {$step >= 0 && $step < [llength $ladder] - 1} {
                dict set drivers [[$driver getInst] getName] [lindex $ladder [expr {$step + 1}]]
            }
        }
        if {![dict size $drivers]} {
            break
        }
        dict for {cell master} $drivers {
            set inst [$block findInst $cell]
            set held [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            replace_cell $cell $master
            $inst setDoNotTouch $held
            incr sized
        }
    }
    ewu::say "$sized clock buffers sized up for the clock pin slew"
}

# Size up each of the strip's clock gates whose output reaches a load beyond the slew target at SS, a step
# at a time. The RTL's gates are the smallest ICG, which put 43 to 53 ps into the output FIFO head slices'
# branches, each gate driving its tree's root buffer and a far leaf, against 19 ps in the entries' branches.
proc size_clock_gates {} {
    set ladder {ICGx1 ICGx2 ICGx3}
    set sized 0
    for {set round 0} {$round < 2} {incr round} {
        estimate_parasitics -placement
        set gates {}
        foreach cell [get_cells -filter "ref_name=~ICG*"] {
            set master [get_property $cell ref_name]
            lassign [split $master _] size
            set step [lsearch $ladder $size]
            if {$step < 0 || $step == [llength $ladder] - 1} {
                continue
            }
            set output [get_pins -of_objects $cell -filter "direction==output"]
            set worst 0.0
            foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $output] -filter "direction==input"] {
                set worst [expr {max($worst, [get_property $pin slew_max])}]
            }
            if {$worst > $ewu::clock_slew_target} {
                lappend gates $cell [string map [list $size [lindex $ladder [expr {$step + 1}]]] $master]
            }
        }
        foreach {cell master} $gates {
            replace_cell $cell $master
            incr sized
        }
    }
    ewu::say "$sized clock gates sized up for the slew at their loads"
}

# Give a register that the tree still reaches over a long wire, beyond the slew target, a leaf buffer of
# its own beside its clock pin. A wire of twice that reach gets a leaf whatever its estimate, since the
# router keeps wires into clock pins on the lower layers: one of 67 um to an output FIFO register was
# estimated at 43 ps at SS and extracted at 64 ps (60.6 ps at TT against the sign-off's 60 ps, top_r7).
# The tiles' clock pins stay on the H-tree's leaves. The pins are found first, because a new leaf drops
# the estimate of the net it joins, which would hide its other far pins.
proc add_far_leaves {} {
    global block dbu
    set master [[ord::get_db] findMaster $ewu::cts_leaf_buffer]
    set far {}
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            continue
        }
        set sink [sta::sta_to_db_inst [$pin instance]]
        if {[[$sink getMaster] isBlock]} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [$sink getLocation] x y
        lassign [[$driver getInst] getLocation] driver_x driver_y
        set wire [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
        if {($wire >= $ewu::clock_far_wire && $slew > $ewu::clock_slew_target) || $wire >= 2 * $ewu::clock_far_wire} {
            lappend far [list $iterm $x $y]
        }
    }
    set added 0
    foreach entry $far {
        lassign $entry iterm x y
        clock_buffer clock_far_leaf_$added [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$iterm getNet] \
            [list $iterm] $master
        incr added
    }
    ewu::say "$added leaf buffers beside far clock pins"
}

# first width above the given one in a layer's width table of the technology LEF
proc next_listed_width {layer width} {
    set stream [open $ewu::tech_lef]
    set text [read $stream]
    close $stream
    if {![regexp "\nLAYER $layer\n(.*?)\nEND $layer\n" $text -> body]
        || ![regexp {WIDTHTABLE ([0-9. ]+);} $body -> table]} {
        error "the technology LEF has no width table for $layer"
    }
    foreach listed $table {
        if {$listed > $width + 1e-6} {
            return $listed
        }
    }
    error "the width table of $layer lists nothing above $width um"
}

# Move branches of the strip's tree past the tree builder's latency buffers wherever that brings the
# registers below them nearer to the strip's mean arrival at SS, without taking any of them past the early limit.
# The tree builder balances the small clock-gated branches against the wide ones with chains of these
# buffers, and overshot: in clean_r7 the output FIFO head slices and the dispatch entries came 20 to
# 45 ps after the strip's mean, and the head slices set the array's latest arrival. Each branch that a
# latency buffer drives is judged on its own, and branches with disjoint registers below them move
# together, each round on a new estimate. A latency buffer left without loads is deleted.
proc trim_latency_buffers {} {
    global block
    set moved 0
    for {set round 0} {$round < 10} {incr round} {
        estimate_parasitics -placement
        set arrivals {}
        foreach pin [all_registers -clock core_clk -clock_pins] {
            set cell [get_property [$pin instance] ref_name]
            if {$cell eq $ewu::block_cell || [string match ICG* $cell]} {
                continue
            }
            dict set arrivals [sta::sta_to_db_pin $pin] [get_property $pin arrival_max_rise]
        }
        set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
        set candidates {}
        foreach inst [$block getInsts] {
            if {![string match delaybuf_* [$inst getName]]} {
                continue
            }
            set delay [expr {[get_property [get_pins [$inst getName]/Y] arrival_max_rise]
                - [get_property [get_pins [$inst getName]/A] arrival_max_rise]}]
            foreach load [[[$inst findITerm Y] getNet] getITerms] {
                if {[$load getIoType] ne "INPUT"} {
                    continue
                }
                set below [clock_sinks $load $arrivals]
                if {![llength $below]} {
                    continue
                }
                set times [lmap iterm $below {dict get $arrivals $iterm}]
                set below_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
                set gain [expr {abs($below_mean - $mean) - abs($below_mean - $delay - $mean)}]
                if {$gain > 0 && [tcl::mathfunc::min {*}$times] - $delay >= $mean - $ewu::strip_early_limit} {
                    lappend candidates [list $gain $inst $load $below]
                }
            }
        }
        if {![llength $candidates]} {
            break
        }
        set taken {}
        set count 0
        foreach candidate [lsort -real -decreasing -index 0 $candidates] {
            lassign $candidate gain inst load below
            set free 1
            foreach iterm $below {
                if {[dict exists $taken $iterm]} {
                    set free 0
                    break
                }
            }
            if {!$free} {
                continue
            }
            foreach iterm $below {
                dict set taken $iterm 1
            }
            $load disconnect
            $load connect [[$inst findITerm A] getNet]
            incr count
        }
        foreach inst [$block getInsts] {
            if {[string match delaybuf_* [$inst getName]] && [llength [[[$inst findITerm Y] getNet] getITerms]] == 1} {
                set output [[$inst findITerm Y] getNet]
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $output
            }
        }
        incr moved $count
        ewu::say [format "latency buffers: strip mean %.1f ps, %d branches moved past one" $mean $count]
    }
    estimate_parasitics -placement
    return $moved
}

# register clock pins at or below a clock input pin, through buffers and clock gates, among the given arrivals
proc clock_sinks {pin arrivals} {
    if {[dict exists $arrivals $pin]} {
        return [list $pin]
    }
    set master [[[$pin getInst] getMaster] getName]
    if {![string match BUF* $master] && ![string match ICG* $master]} {
        return {}
    }
    set sinks {}
    foreach output [[$pin getInst] getITerms] {
        if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} {
            continue
        }
        foreach load [[$output getNet] getITerms] {
            if {[$load getIoType] eq "INPUT"} {
                lappend sinks {*}[clock_sinks $load $arrivals]
            }
        }
    }
    return $sinks
}
