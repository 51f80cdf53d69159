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

}

# bit names of a port bus
proc bits {port first last} {
    set names {}
    for {set i $first} {$i <= $last} {incr i} {
        lappend names "$port\[$i\]"
    }
    return $names
}
