# Floorplan and scan check

source scripts/checks/common.tcl
source scripts/checks/scan_trace.tcl

set check_name [expr {[optional EWU_CHECK_NAME] ne "" ? [optional EWU_CHECK_NAME] : "check-floorplan"}]

run_check "$check_name [optional EWU_CHECK_LEVEL]" {
    set level [setting EWU_CHECK_LEVEL]
    set database [input_file [setting EWU_CHECK_DB]]
    set parts [expr {[optional EWU_CHECK_PARTS] ne "" ? [optional EWU_CHECK_PARTS] : "outline pins macros keepouts scan layers"}]
    source flow/config.tcl
    source flow/$level/setup.tcl
    set_thread_count 4

    say "reading $database"
    read_db $database
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set width [expr {double([$die dx]) / $dbu}]
    set height [expr {double([$die dy]) / $dbu}]
    say [format "die %.3f x %.3f um, core %.3f x %.3f um" $width $height \
        [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]

    # set the specification's targets
    set aspect_target 1.5
    set aspect_tolerance 0.05
    set utilization_target 0.52
    set utilization_tolerance 0.03

    proc is_physical {master} {
        return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP CORE_ANTENNACELL}
            || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}]
    }

    proc master_area {master} {
        return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
    }

    if {"outline" in $parts && $level eq "ewu_tile"} {
        say "checking the outline and utilization"
        set aspect [expr {$width / $height}]
        say [format "outline aspect %.3f (target %.1f within %.0f%%)" $aspect $aspect_target [expr {100 * $aspect_tolerance}]]
        if {abs($aspect / $aspect_target - 1) > $aspect_tolerance} {
            fail [format "outline %.3f x %.3f um is %.3f:1, not about 3:2" $width $height $aspect]
        }
        if {abs($ewu::tile_aspect / $aspect_target - 1) > $aspect_tolerance} {
            fail "the flow's tile_aspect $ewu::tile_aspect is not about 3:2"
        }
        if {[llength $ewu::tile_outline]} {
            lassign $ewu::tile_outline frozen_width frozen_height
            if {abs($frozen_width - $width) > 0.001 || abs($frozen_height - $height) > 0.001} {
                fail [format "outline %.3f x %.3f um differs from the frozen %s x %s um" $width $height $frozen_width $frozen_height]
            }
        }

        # sum the synthesized cell area
        set netlist [input_file build/$level/synth.v]
        set stream [open $netlist]
        set synth_area 0.0
        set synth_cells 0
        while {[gets $stream line] >= 0} {
            if {![regexp {^\s*(\S+_ASAP7_75t_\S+)\s+\S+\s*\($} $line -> name]} {
                continue
            }
            set master [$db findMaster $name]
            if {$master eq "NULL"} {
                close $stream
                error "$netlist uses $name, which no LEF in the database defines"
            }
            set synth_area [expr {$synth_area + [master_area $master]}]
            incr synth_cells
        }
        close $stream
        if {$synth_cells == 0} {
            error "no standard cells found in $netlist"
        }
        set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
        set utilization [expr {$synth_area / $core_area}]
        say [format "synthesized area %.1f um2 in %d cells over core %.1f um2: %.1f%% (target %.0f%% within %.0f points)" \
            $synth_area $synth_cells $core_area [expr {100 * $utilization}] [expr {100 * $utilization_target}] [expr {100 * $utilization_tolerance}]]
        if {abs($utilization - $utilization_target) > $utilization_tolerance + 1e-9} {
            fail [format "floorplan utilization %.1f%% is off the target %.0f%%" [expr {100 * $utilization}] [expr {100 * $utilization_target}]]
        }
        if {abs($ewu::tile_utilization - $utilization_target) > $utilization_tolerance + 1e-9} {
            fail "the flow's tile_utilization $ewu::tile_utilization is off the target"
        }

        # report the placed utilization
        set placed_area 0.0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {![$master isBlock] && ![is_physical $master]} {
                set placed_area [expr {$placed_area + [master_area $master]}]
            }
        }
        say [format "cells as placed now: %.1f um2, %.1f%% of the core" $placed_area [expr {100 * $placed_area / $core_area}]]
    }

    # locate a pin
    proc pin_place {bterm} {
        set die [[ord::get_db_block] getDieArea]
        set bpins [$bterm getBPins]
        if {[llength $bpins] != 1} {
            return [list {} {} 0 0 "has [llength $bpins] pin shapes"]
        }
        set bpin [lindex $bpins 0]
        if {[$bpin getPlacementStatus] eq "NONE" || [llength [$bpin getBoxes]] == 0} {
            return [list {} {} 0 0 "is not placed"]
        }
        set box [$bpin getBBox]
        set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
        set edges {}
        if {[$box yMax] == [$die yMax]} {lappend edges north}
        if {[$box yMin] == [$die yMin]} {lappend edges south}
        if {[$box xMax] == [$die xMax]} {lappend edges east}
        if {[$box xMin] == [$die xMin]} {lappend edges west}
        return [list $edges $layer [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] ""]
    }

    proc pin_side {name} {
        if {$::level eq "ewu_tile"} {
            if {$name eq "core_clk" || [string match north_* $name]} {
                return north
            }
            if {[string match south_* $name]} {
                return south
            }
            return ""
        }
        if {$name eq "core_clk" || [string match s_axis_* $name]} {
            return north
        }
        if {[string match m_axis_* $name]} {
            return east
        }
        if {[regexp {^(s_axil_|scan_|irq$|fabric_clk$|core_rst_n$|fabric_rst_n$)} $name]} {
            return west
        }
        return ""
    }

    if {"pins" in $parts} {
        say "checking the pins"
        set wrong {}
        set places {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                continue
            }
            lassign [pin_place $bterm] edges layer x y problem
            if {$problem ne ""} {
                lappend wrong "$name $problem"
                continue
            }
            dict set places $name [list $x $y]
            set side [pin_side $name]
            if {$side eq ""} {
                lappend wrong "$name has no side in the floorplan"
                continue
            }
            if {$side ni $edges} {
                lappend wrong "$name is on the [expr {[llength $edges] ? [join $edges /] : "inside"}] edge, not the $side edge"
            }
            if {$side in {north south}} {
                set layers [list $ewu::pin_layer]
            } else {
                set layers $ewu::side_layers
            }
            if {$layer ni $layers} {
                lappend wrong "$name is on $layer, not [join $layers { or }]"
            }
            if {$level eq "ewu_tile" && ($x < [$die xMin] + 0.1 * [$die dx] || $x > [$die xMin] + 0.9 * [$die dx])} {
                lappend wrong [format "%s at x %.3f um lies outside the middle 80%% of the edge" $name [expr {double($x) / $dbu}]]
            }
            if {$side eq "east" && $y < [$die yMin] + 2 * [$die dy] / 3} {
                lappend wrong [format "%s at y %.3f um lies below the upper third of the east edge" $name [expr {double($y) / $dbu}]]
            }
        }
        if {$level eq "ewu_tile" && $ewu::pin_layer ne "M5"} {
            fail "the flow's pin_layer is $ewu::pin_layer, not M5"
        }
        if {$level eq "ewu_top" && [lsort $ewu::side_layers] ne {M4 M6}} {
            fail "the flow's side_layers are $ewu::side_layers, not M4 and M6"
        }

        # check the clock pin within one M5 track of the centre
        set track 0.048
        if {![dict exists $places core_clk]} {
            lappend wrong "core_clk is missing"
        } else {
            set offset [expr {abs([lindex [dict get $places core_clk] 0] - ([$die xMin] + [$die xMax]) / 2.0) / $dbu}]
            if {$offset > $track} {
                lappend wrong [format "core_clk is %.3f um off the centre of the north edge" $offset]
            }
        }

        # line up north and south pins
        if {$level eq "ewu_tile"} {
            set partners {north_op_in {south_op_out 224} north_bc_in {south_bc_out 75} north_res_out {south_res_in 112}
                north_max_out {south_max_in 15} north_scan_in {south_scan_out 4} north_scan_ret_out {south_scan_ret_in 4}}
            set pairs 0
            dict for {north partner} $partners {
                lassign $partner south count
                for {set bit 0} {$bit < $count} {incr bit} {
                    set upper "$north\[$bit\]"
                    set lower "$south\[$bit\]"
                    if {![dict exists $places $upper] || ![dict exists $places $lower]} {
                        lappend wrong "$upper or $lower is missing"
                        continue
                    }
                    if {[lindex [dict get $places $upper] 0] != [lindex [dict get $places $lower] 0]} {
                        lappend wrong [format "%s at x %.3f um and %s at x %.3f um do not line up" $upper \
                            [expr {[lindex [dict get $places $upper] 0] / double($dbu)}] $lower [expr {[lindex [dict get $places $lower] 0] / double($dbu)}]]
                    }
                    incr pairs
                }
            }
            say "$pairs north and south pin pairs compared"
        }

        # check the operands above their columns
        if {$level eq "ewu_top"} {
            set spans {}
            for {set column 0} {$column < $ewu::tile_columns} {incr column} {
                set tile [$block findInst u_tile_c${column}_r0]
                if {$tile eq "NULL"} {
                    lappend wrong "u_tile_c${column}_r0 is missing, so the operand pins cannot be placed against it"
                    continue
                }
                dict set spans $column [list [[$tile getBBox] xMin] [[$tile getBBox] xMax]]
            }
            if {[dict size $spans] == $ewu::tile_columns} {
                foreach operand {a b} {
                    for {set bit 0} {$bit < 264} {incr bit} {
                        set name "s_axis_${operand}_tdata\[$bit\]"
                        if {![dict exists $places $name]} {
                            continue
                        }
                        set x [lindex [dict get $places $name] 0]
                        if {$bit < 256} {
                            lassign [dict get $spans [expr {$bit / 128}]] low high
                            set where "tile column [expr {$bit / 128}]"
                        } else {
                            set low [lindex [dict get $spans 0] 1]
                            set high [lindex [dict get $spans 1] 0]
                            set where "the channel between the columns"
                        }
                        if {$x < $low || $x > $high} {
                            lappend wrong [format "%s at x %.3f um is not above %s" $name [expr {double($x) / $dbu}] $where]
                        }
                    }
                }
            }
        }
        say "[dict size $places] pins checked"
        fail_some pin $wrong
    }

    if {"macros" in $parts && $level eq "ewu_top"} {
        say "checking the tiles"
        set rows $ewu::tile_rows
        set columns $ewu::tile_columns
        set tiles {}
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} {
                continue
            }
            set name [$inst getName]
            if {![regexp {^u_tile_c(\d+)_r(\d+)$} $name -> column row] || $column >= $columns || $row >= $rows} {
                fail "macro $name does not follow u_tile_c{column}_r{row}"
                continue
            }
            if {[[$inst getMaster] getName] ne $ewu::block_cell} {
                fail "macro $name is a [[$inst getMaster] getName], not $ewu::block_cell"
            }
            if {[$inst getOrient] ne "R0"} {
                fail "macro $name is placed [$inst getOrient], not R0"
            }
            if {![$inst isFixed]} {
                fail "macro $name is not fixed"
            }
            dict set tiles $column $row $inst
        }
        if {$columns != 2 || $rows != 8} {
            fail "the flow's tile array is $columns columns of $rows, not two columns of eight"
        }
        set count 0
        dict for {column entries} $tiles {
            incr count [dict size $entries]
        }
        say "$count tiles found"
        if {$count != 16 || [dict size $tiles] != 2} {
            fail "found $count tiles, not sixteen in two columns"
        } else {
            # Derive the grid from the flow's settings as the floorplan does, with origins on the block grid
            # across and on the rows upward.
            set tile_master [$db findMaster $ewu::block_cell]
            set tile_width [expr {double([$tile_master getWidth]) / $dbu}]
            set tile_height [expr {double([$tile_master getHeight]) / $dbu}]
            set grid $ewu::block_grid
            set row_height 0.27
            set margin_x [expr {$grid * ceil($ewu::die_margin / $grid - 1e-6)}]
            set margin_y [expr {$row_height * ceil($ewu::die_margin / $row_height - 1e-6)}]
            set channel_x [expr {$grid * floor($ewu::channel / $grid + 1e-6)}]
            set channel_y [expr {$row_height * floor($ewu::channel / $row_height + 1e-6)}]
            set strip [expr {$row_height * ceil($ewu::strip_height / $row_height - 1e-6)}]
            set aspect [expr {$tile_width / $tile_height}]
            if {abs($aspect / $aspect_target - 1) > $aspect_tolerance} {
                fail [format "the tile is %.3f x %.3f um, %.3f:1, not about 3:2" $tile_width $tile_height $aspect]
            }
            if {$ewu::channel > 10.0} {
                fail "the flow's channel of $ewu::channel um is over 10 um"
            }
            set off_grid {}
            for {set column 0} {$column < 2} {incr column} {
                for {set row 0} {$row < 8} {incr row} {
                    if {![dict exists $tiles $column $row]} {
                        fail "u_tile_c${column}_r$row is missing"
                        continue
                    }
                    set box [[dict get $tiles $column $row] getBBox]
                    set x [expr {round(($margin_x + $column * ($tile_width + $channel_x)) * $dbu)}]
                    set y [expr {round(($margin_y + ($rows - 1 - $row) * ($tile_height + $channel_y)) * $dbu)}]
                    if {[$box xMin] != $x || [$box yMin] != $y} {
                        lappend off_grid [format "u_tile_c%d_r%d at (%.3f, %.3f) um, expected (%.3f, %.3f) um" $column $row \
                            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
                    }
                }
            }
            fail_some "off its grid place" $off_grid

            # measure the channels
            if {[dict exists $tiles 0 0] && [dict exists $tiles 1 0]} {
                set gaps {}
                for {set row 0} {$row < 8} {incr row} {
                    set west [[dict get $tiles 0 $row] getBBox]
                    set east [[dict get $tiles 1 $row] getBBox]
                    lappend gaps [list "between the columns in row $row" [expr {([$east xMin] - [$west xMax]) / double($dbu)}]]
                    if {$row < 7} {
                        foreach column {0 1} {
                            set upper [[dict get $tiles $column $row] getBBox]
                            set lower [[dict get $tiles $column [expr {$row + 1}]] getBBox]
                            lappend gaps [list "between rows $row and [expr {$row + 1}] in column $column" [expr {([$upper yMin] - [$lower yMax]) / double($dbu)}]]
                        }
                    }
                }
                set strip_bottom [expr {[$die yMax] / double($dbu) - $margin_y - $strip}]
                foreach column {0 1} {
                    lappend gaps [list "between row 0 of column $column and the strip" [expr {$strip_bottom - [[[dict get $tiles $column 0] getBBox] yMax] / double($dbu)}]]
                }
                set widest 0.0
                foreach gap $gaps {
                    lassign $gap where size
                    set widest [expr {max($widest, $size)}]
                    if {$size > 10.0 + 1e-6} {
                        fail [format "channel %s is %.3f um, over 10 um" $where $size]
                    }
                    if {$size < 0} {
                        fail [format "tiles overlap %s by %.3f um" $where [expr {-$size}]]
                    }
                }
                say [format "%d channels, the widest %.3f um" [llength $gaps] $widest]
            }
            set expected_width [expr {2 * $margin_x + $columns * $tile_width + ($columns - 1) * $channel_x}]
            set expected_height [expr {2 * $margin_y + $rows * ($tile_height + $channel_y) + $strip}]
            if {abs($expected_width - $width) > 0.001 || abs($expected_height - $height) > 0.001} {
                fail [format "die %.3f x %.3f um differs from the %.3f x %.3f um of the tile grid" $width $height $expected_width $expected_height]
            }
        }
    }

    if {"keepouts" in $parts && $level eq "ewu_top"} {
        say "checking that no cell lies on a tile or its halo"
        set halo [expr {round($ewu::tile_halo * $dbu)}]
        set keepouts {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                set box [$inst getBBox]
                lappend keepouts [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
            }
        }
        set intruders {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
                continue
            }
            set box [$inst getBBox]
            foreach keepout $keepouts {
                lassign $keepout tile x0 y0 x1 y1
                if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                    lappend intruders "[$inst getName] ([[$inst getMaster] getName]) on $tile"
                }
            }
        }
        say "[llength $keepouts] keep-outs of [format %.2f $ewu::tile_halo] um around the tiles, [llength $intruders] cells on them"
        fail_some "keep-out" $intruders
    }

    if {"scan" in $parts} {
        say "tracing the scan chains"
        if {$ewu::scan_chains != 4} {
            fail "the flow's scan_chains is $ewu::scan_chains, not 4 a tile"
        }
        set enable [expr {$level eq "ewu_tile" ? "north_bc_in\[74\]" : "scan_en"}]
        set chains [scan::level_chains $level]
        set on_chain {}
        foreach chain $chains {
            set index [dict get $chain index]
            set label "chain $index ([dict get $chain input] to [dict get $chain output])"
            if {[dict get $chain problem] ne ""} {
                fail "$label [dict get $chain problem]"
                continue
            }
            if {[dict get $chain end] ne [list port [dict get $chain output]]} {
                fail "$label ends at [lindex [dict get $chain end] 1]"
                continue
            }
            if {[dict exists $chain hops]} {
                say "$label: [llength [dict get $chain hops]] hops through column [expr {$index / 4}], tile chain [dict get $chain tile_chain]"
                continue
            }
            set elements [dict get $chain elements]
            say "$label: [dict get $chain flops] flops, [dict get $chain latches] latch"
            if {[dict get $chain flops] == 0} {
                fail "$label has no flops"
                continue
            }
            set last [lindex $elements end]
            if {![string match DLL* [[$last getMaster] getName]] || [dict get $chain latches] != 1} {
                fail "$label does not end on exactly one lockup latch before its output"
            }
            set clocks {}
            foreach inst $elements {
                set name [$inst getName]
                if {[string match *sync_meta* $name]} {
                    fail "$label passes through the synchronizer stage $name"
                }
                if {[dict exists $on_chain $name]} {
                    fail "$name is on chains [dict get $on_chain $name] and $index"
                }
                dict set on_chain $name $index
                lassign [scan::pin_root $inst CLK] root inversions
                if {$root ne [dict get $chain clock] || $inversions % 2} {
                    dict lappend clocks "[expr {$inversions % 2 ? "inverted " : ""}]$root" $name
                }
            }
            dict for {root names} $clocks {
                fail "$label has [llength $names] cells clocked from $root, not [dict get $chain clock] (first [lindex $names 0])"
            }
        }

        # find flops off the chains
        set missing {}
        set enables {}
        set unscanned {}
        set excused 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            set name [$inst getName]
            if {[string match SDF* [$master getName]]} {
                if {![dict exists $on_chain $name]} {
                    lappend missing $name
                }
                lassign [scan::pin_root $inst SE] root inversions
                if {$root ne $enable || $inversions % 2} {
                    lappend enables "$name takes SE from $root"
                }
            } elseif {[$master isSequential] && ![$master isBlock] && ![regexp {^(DLL|ICG)} [$master getName]]} {
                # A synchronizer's first stage stays off the chains, and so does a reset synchronizer's second,
                # since ASAP7 has no scan flop with an asynchronous reset.
                if {[string match *sync_meta* $name] || [regexp {^u_\w+_reset\.sync_q} $name]} {
                    incr excused
                } else {
                    lappend unscanned "$name ([$master getName])"
                }
            }
        }
        say "[dict size $on_chain] cells on chains, $excused synchronizer stages left off"
        fail_some "scan flop on no chain" $missing
        fail_some "scan enable" $enables
        fail_some "flop without scan" $unscanned
    }

    if {"layers" in $parts} {
        say "checking the routing layers"
        # set the specification's layers
        set limits {ewu_tile M6 ewu_top M7}
        set limit [dict get $limits $level]
        if {$ewu::top_layer ne $limit} {
            fail "the flow routes $level up to $ewu::top_layer, not $limit"
        }
        set tech [ord::get_db_tech]
        set ceiling [[$tech findLayer $limit] getRoutingLevel]
        set high {}
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND}} {
                continue
            }
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[[$box getTechLayer] getRoutingLevel] > $ceiling} {
                        lappend high "[$bterm getName] on [[$box getTechLayer] getName]"
                    }
                }
            }
        }
        fail_some "pin above $limit" $high

        # check the tile abstract
        if {$level eq "ewu_top"} {
            set tile_limit [dict get $limits ewu_tile]
            set tile_ceiling [[$tech findLayer $tile_limit] getRoutingLevel]
            set tile_master [$db findMaster $ewu::block_cell]
            set high {}
            foreach mterm [$tile_master getMTerms] {
                foreach mpin [$mterm getMPins] {
                    foreach box [$mpin getGeometry] {
                        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > $tile_ceiling} {
                            lappend high "pin [$mterm getName] on [[$box getTechLayer] getName]"
                        }
                    }
                }
            }
            foreach box [$tile_master getObstructions] {
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > $tile_ceiling} {
                    lappend high "obstruction on [[$box getTechLayer] getName]"
                }
            }
            fail_some "tile abstract above $tile_limit" $high
        }
        say "routing up to $limit"
    }
}
