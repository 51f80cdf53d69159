# Flow library

namespace eval ewu {

    # Liberty files of one corner, LVT first
    proc liberty {corner {flavours {LVT SLVT}}} {
        variable platform
        set tag [string toupper $corner]
        set files {}
        foreach vt $flavours {
            foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
                lappend files $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib.gz
            }
            lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
        }
        return $files
    }

    proc build_dir {} {
        variable level
        set dir build/$level
        file mkdir $dir $dir/reports $dir/logs
        return $dir
    }

    proc say {text} {
        puts "ewu: $text"
        flush stdout
    }

    # technology, cells and the level's own blocks
    proc read_physical {{blocks {}}} {
        variable tech_lef
        variable cell_lefs
        read_lef $tech_lef
        foreach lef $cell_lefs {
            read_lef $lef
        }
        foreach lef $blocks {
            read_lef $lef
        }
    }

    # slow and fast corners, with the blocks' views of each
    proc read_timing {{block_views {}}} {
        variable platform
        variable corners
        source $platform/liberty_suppressions.tcl
        define_corners {*}$corners
        foreach corner $corners {
            foreach lib [liberty $corner] {
                read_liberty -corner $corner $lib
            }
            foreach pattern $block_views {
                read_liberty -corner $corner [string map [list CORNER $corner] $pattern]
            }
        }
    }

    proc open_stage {stage} {
        variable level
        say "reading $stage of $level"
        read_db build/$level/$stage.odb
    }

    proc save_stage {stage} {
        variable level
        say "writing $stage of $level"
        write_db build/$level/$stage.odb
    }

    # wire parasitics, with the clock on its own layer
    proc set_parasitics {} {
        variable rc_tcl
        variable clock_wire_layer
        source $rc_tcl
        set_wire_rc -clock -layer $clock_wire_layer
    }

    proc set_dont_use_cells {} {
        variable dont_use
        foreach pattern $dont_use {
            set cells [get_lib_cells -quiet */$pattern]
            if {[llength $cells]} {
                set_dont_use $cells
            }
        }
    }

    # SLVT share of the standard cells
    proc slvt_share {} {
        set total 0
        set slvt 0
        foreach inst [[ord::get_db_block] getInsts] {
            set master [$inst getMaster]
            if {[$master getType] ne "CORE" && ![string match CORE_* [$master getType]]} {
                continue
            }
            incr total
            if {[string match *_ASAP7_75t_SL [$master getName]]} {
                incr slvt
            }
        }
        return [expr {$total ? double($slvt) / $total : 0.0}]
    }

    # worst paths and totals at each corner
    proc report_stage {stage} {
        variable level
        variable corners
        set dir build/$level/reports
        set summary [open $dir/$stage.summary w]
        foreach corner $corners {
            set setup_wns [expr {1e12 * [sta::worst_slack_scene $corner max]}]
            set setup_tns [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner max]}]
            set hold_wns [expr {1e12 * [sta::worst_slack_scene $corner min]}]
            set hold_tns [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner min]}]
            set line [format "%s %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f" \
                $stage $corner $setup_wns $setup_tns $hold_wns $hold_tns]
            puts $summary $line
            say $line
        }
        set area [format %.1f [expr {1e12 * [rsz::design_area]}]]
        set util [format %.1f [expr {100.0 * [rsz::utilization]}]]
        set cells [llength [[ord::get_db_block] getInsts]]
        set share [format %.1f [expr {100.0 * [slvt_share]}]]
        set line "$stage cells $cells area_um2 $area utilization_pct $util slvt_pct $share"
        puts $summary $line
        say $line
        close $summary
        report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1 > $dir/$stage.setup.rpt
        report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1 > $dir/$stage.hold.rpt
        report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/$stage.electrical.rpt
    }

    # insertion delay and skew of the tree at each corner
    proc report_clock {stage} {
        variable level
        variable corners
        set summary [open build/$level/reports/$stage.summary a]
        foreach clock [all_clocks] {
            set name [get_name $clock]
            foreach corner $corners {
                set line [format "%s %s %s mean_insertion %.1f" $stage $corner $name [mean_clock_arrival $name $corner]]
                puts $summary $line
                say $line
            }
        }
        close $summary
        report_clock_skew -setup > build/$level/reports/$stage.skew.rpt
        report_clock_skew -hold >> build/$level/reports/$stage.skew.rpt
    }

    # open a stage that has its clock tree
    proc open_clocked {stage sdc} {
        variable block_views
        read_timing $block_views
        open_stage $stage
        set ::clock_tree_built 1
        read_sdc $sdc
        set_propagated_clock [all_clocks]
    }

    # read one extraction at every corner
    proc read_parasitics {stage} {
        variable level
        variable corners
        foreach corner $corners {
            read_spef -corner $corner build/$level/$stage.spef
        }
    }

    # route globally within the level's own layers
    proc route_global {} {
        variable level
        variable min_layer
        variable clock_min_layer
        variable top_layer
        variable layer_adjustment
        set out build/$level
        set_routing_layers -signal $min_layer-$top_layer -clock $clock_min_layer-$top_layer
        set_global_routing_layer_adjustment $min_layer-$top_layer $layer_adjustment
        global_route -guide_file $out/route.guide -congestion_iterations 50 \
            -congestion_report_file $out/reports/congestion.rpt -verbose
        estimate_parasitics -global_routing
        report_stage route_global
    }

    # Fill the rows before the detailed route, so that the decaps cannot come too close to a wire.
    proc route_detailed {} {
        variable level
        variable fill_cells
        set out build/$level
        filler_placement $fill_cells
        global_connect
        detailed_route -output_drc $out/reports/route_drc.rpt -verbose 1
        check_markers route
        estimate_parasitics -global_routing
        report_stage route
        save_stage route
    }

    # Count the router's markers by type and layer from its report. Any marker stops the stage, after the
    # database is saved beside the stage's own for a look at the boxes.
    proc check_markers {stage} {
        variable level
        set count [detailed_route_num_drvs]
        set report build/$level/reports/${stage}_drc.rpt
        set kinds [dict create]
        set listed 0
        if {[file exists $report]} {
            set stream [open $report]
            set text [read $stream]
            close $stream
            foreach entry [lrange [split [string map {"violation type:" \x01} $text] \x01] 1 end] {
                set type [string trim [lindex [split $entry \n] 0]]
                if {![regexp {on Layer (\S+)} $entry match layer]} {
                    set layer "no layer"
                }
                dict incr kinds "$type on $layer"
                incr listed
            }
        }
        say "$stage: router markers $count"
        foreach kind [lsort [dict keys $kinds]] {
            say "$stage:   [dict get $kinds $kind] $kind"
        }
        if {$count == 0 && $listed == 0} {
            return
        }
        if {$listed != $count} {
            say "$stage: the report lists $listed markers, the router counts $count"
        }
        write_db build/$level/${stage}_markers.odb
        error "$stage: the detailed route ended with $count markers (database in build/$level/${stage}_markers.odb)"
    }

    # The input buffer of a crossing drives the whole M5 wire down the tile (about 15 fF), so it is the one to size.
    # BUFx12f brings 2.3 fF to the pin, which the 4 fF port load of the tile above still covers.
    proc size_crossing_inputs {stage} {
        set sized 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {![string match port_in_* [$inst getName]] || [[$inst getMaster] getName] eq "BUFx12f_ASAP7_75t_SL"} {
                continue
            }
            foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
                set load [$iterm getInst]
                if {![$iterm isInputSignal] || ![string match port_out_* [$load getName]]} {
                    continue
                }
                if {[get_property [get_pins [$load getName]/Y] slack_max] < 15.0} {
                    replace_cell [$inst getName] BUFx12f_ASAP7_75t_SL
                    incr sized
                    break
                }
            }
        }
        say "$stage: $sized crossing input buffers sized to BUFx12f"
    }

    # size the drivers of slow buffered nets
    proc size_wide_drivers {stage} {
        set slew_limit 300.0
        foreach cell [get_cells -filter "ref_name=~BUF*"] {
            set output [get_pins -of_objects $cell -filter "direction==output"]
            set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $output] -filter "direction==input"]
            if {[llength $loads] < 16} {
                continue
            }
            set worst 0.0
            foreach pin $loads {
                set worst [expr {max($worst, [get_property $pin slew_max])}]
            }
            if {$worst < $slew_limit} {
                continue
            }
            set flavour [lindex [split [get_property $cell ref_name] _] end]
            if {[get_property $cell ref_name] eq "BUFx12f_ASAP7_75t_$flavour"} {
                continue
            }
            say [format "%s: %s drives %d pins at up to %.1f ps, sized to BUFx12f" $stage [get_full_name $cell] [llength $loads] $worst]
            replace_cell $cell BUFx12f_ASAP7_75t_$flavour
        }
    }

    # Repair a tile's hold with LVT buffers, kept off the port nets, where they would sit in front of a
    # crossing's own buffer and eat its budget.
    proc repair_tile_hold {margin} {
        variable max_utilization
        set port_nets {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set net [$bterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                $net setDoNotTouch 1
                lappend port_nets $net
            }
        }
        set slvt_cells [get_lib_cells */*_ASAP7_75t_SL]
        set_dont_use $slvt_cells
        repair_timing -hold -hold_margin $margin -max_utilization $max_utilization
        unset_dont_use $slvt_cells
        foreach net $port_nets {
            $net setDoNotTouch 0
        }
    }

    # note the master of every cell
    proc masters {} {
        set masters {}
        foreach inst [[ord::get_db_block] getInsts] {
            dict set masters [$inst getName] [[$inst getMaster] getName]
        }
        return $masters
    }

    # Lock every cell that kept its master, so that only new and resized cells move in legalization.
    proc legalize_changed {before} {
        set block [ord::get_db_block]
        set changed {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
                if {![$inst isFixed]} {
                    $inst setPlacementStatus LOCKED
                }
            } else {
                lappend changed $inst
            }
        }
        detailed_placement
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "LOCKED"} {
                $inst setPlacementStatus PLACED
            }
        }
        return $changed
    }

    # drop the wires of these cells' nets
    proc drop_wires {insts types} {
        set dropped 0
        foreach inst $insts {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] in $types && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    incr dropped
                }
            }
        }
        return $dropped
    }

    # names of the cells whose pins had no access point (DRT-1231), from a stage's log
    proc access_failures {log} {
        set stream [open $log]
        set names {}
        foreach {match name} [regexp -all -inline {DRT-1231\] Pin (\S+)/\S+ does not have access point} [read $stream]] {
            lappend names $name
        }
        close $stream
        return $names
    }

    # Route an ECO in detail. The router can stop on a pin without an access point on a net that was not
    # touched (DRT-1231), and reports every such pin of one pass before it stops. The wires of every net on
    # those pins' cells are then dropped, and of every cell within 2 um of a pin that comes back, and the
    # stage runs again from the saved database in a new session, because a second detailed_route in one
    # session keeps the first call's markers and counts them again (tile_r2). The pins are read from the
    # stage's log. Returns 0 when a new session has finished the stage.
    proc route_eco {stage script} {
        variable level
        set out build/$level
        set log $out/logs/$stage.log
        set retry [expr {[info exists ::env(EWU_ECO_RETRY)] ? $::env(EWU_ECO_RETRY) : 0}]
        set tried [expr {[info exists ::env(EWU_ECO_TRIED)] ? $::env(EWU_ECO_TRIED) : {}}]
        set seen [llength [access_failures $log]]
        if {![catch {detailed_route -output_drc $out/reports/${stage}_drc.rpt -verbose 1} message]} {
            check_markers $stage
            return 1
        }
        set failed [lrange [access_failures $log] $seen end]
        if {$retry >= 4 || ![llength $failed]} {
            error $message
        }
        set block [ord::get_db_block]
        set reach [expr {2 * [$block getDbUnitsPerMicron]}]
        set cells {}
        foreach name $failed {
            set blocked [$block findInst $name]
            if {$blocked eq "NULL"} {
                set blocked [$block findInst [string map {\\ {}} $name]]
            }
            if {$blocked eq "NULL"} {
                error $message
            }
            lappend cells $blocked
            if {[$blocked getName] in $tried} {
                set box [$blocked getBBox]
                foreach inst [$block getInsts] {
                    set other [$inst getBBox]
                    if {[$other xMax] >= [$box xMin] - $reach && [$other xMin] <= [$box xMax] + $reach
                        && [$other yMax] >= [$box yMin] - $reach && [$other yMin] <= [$box yMax] + $reach} {
                        lappend cells $inst
                    }
                }
            }
            lappend tried [$blocked getName]
        }
        drop_wires $cells {SIGNAL CLOCK}
        write_db $out/${stage}_retry.odb
        say "$stage: routing again in a new session without the wires of [llength $cells] cells at [join $failed {, }]"
        exec env EWU_ECO_RETRY=[expr {$retry + 1}] EWU_ECO_TRIED=$tried openroad -no_splash -exit $script >@ stdout 2>@ stderr
        return 0
    }

    # Join every cell to the supplies. global_connect passes over dont_touch cells, which the top's H-tree
    # buffers are, so the flag is lifted for it.
    proc join_supplies {} {
        set held {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[$inst isDoNotTouch]} {
                $inst setDoNotTouch 0
                lappend held $inst
            }
        }
        global_connect
        foreach inst $held {
            $inst setDoNotTouch 1
        }
        return [llength $held]
    }

    # write the layout and netlists
    proc write_layout {stage} {
        variable level
        variable fill_cells
        variable tap_cell
        set out build/$level
        write_def $out/$stage.def
        write_verilog -remove_cells [list {*}$fill_cells $tap_cell] $out/$stage.v
        write_verilog -include_pwr_gnd -remove_cells [list {*}$fill_cells $tap_cell] $out/${stage}_pg.v
    }

    # extract at each corner and report
    proc extract {stage} {
        variable level
        variable rcx_rules
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $rcx_rules
        write_spef build/$level/$stage.spef
        read_parasitics $stage
        report_stage $stage
        report_clock $stage
    }

    # stream out with the cells' own layouts
    proc stream {stage} {
        variable level
        variable layer_map
        variable tech_lef
        variable cell_lefs
        variable block_lefs
        variable cell_gds
        variable block_gds
        variable top
        set out build/$level
        say "writing $out/$stage.gds"
        exec klayout -b -r scripts/def2gds.py -rd tech=$layer_map \
            -rd lefs=[join [list $tech_lef {*}$cell_lefs {*}$block_lefs]] \
            -rd gds=[join [list {*}$cell_gds {*}$block_gds]] \
            -rd design=$top -rd def_file=$out/$stage.def -rd out=$out/$stage.gds >@ stdout 2>@ stderr
    }

}

# bit names of a port bus
proc bits {port first last} {
    set names {}
    for {set i $first} {$i <= $last} {incr i} {
        lappend names "$port\[$i\]"
    }
    return $names
}
