# Flat timing across the tiles and the top

source scripts/checks/common.tcl
source scripts/checks/flat_design.tcl

run_check "check-flat-timing [optional EWU_CHECK_CORNER] ([optional EWU_CHECK_SOURCE])" {
    set corner [setting EWU_CHECK_CORNER]
    set report [setting EWU_CHECK_REPORT]
    set tiles [load_flat_design $corner]

    # Port budgets count from the mean clock arrival once the tree is built, as in the flow.
    set ::clock_tree_built 1
    say "reading the functional constraints"
    read_sdc [input_file constraints/ewu_top.func.sdc]
    set_propagated_clock [all_clocks]

    # group the registers by level
    set registers {}
    foreach inst [all_registers -cells] {
        dict lappend registers [level_of [get_full_name $inst]] $inst
    }
    foreach level [concat top $tiles] {
        if {![dict exists $registers $level]} {
            error "found no registers in $level"
        }
    }
    set tile_registers {}
    foreach tile $tiles {
        lappend tile_registers {*}[dict get $registers $tile]
    }

    proc describe {from to} {
        if {$from eq "top"} {
            regexp {_r(\d+)$} $to -> row
            return [expr {$row == 0 ? "strip to row 0" : "strip to row $row, feed crossing"}]
        }
        regexp {_c(\d+)_r(\d+)$} $from -> column row
        if {$to eq "top"} {
            return [expr {$row == 0 ? "row 0 to strip" : "row $row to strip, result crossing"}]
        }
        regexp {_c(\d+)_r(\d+)$} $to -> other_column other_row
        if {$other_column == $column && $other_row == $row - 1} {
            return "chain hop"
        }
        if {$other_column == $column && $other_row == $row + 1} {
            return "scan hop"
        }
        return "tile to tile"
    }

    # find the worst path to each endpoint across a boundary
    set worst {}
    foreach delay {max min} {
        set check [expr {$delay eq "max" ? "setup" : "hold"}]
        say "finding $check paths from the strip into the tiles"
        set searches [list [list top [dict get $registers top] {} $tile_registers]]
        foreach tile $tiles {
            set outputs [get_pins -quiet "$tile/north_res_out* $tile/north_max_out* $tile/north_scan_ret_out* $tile/south_*_out*"]
            lappend searches [list $tile [dict get $registers $tile] $outputs {}]
        }
        foreach search $searches {
            lassign $search from starts through ends
            set options [list -path_delay $delay -from $starts -group_path_count 1000000 -endpoint_path_count 1]
            if {[llength $through]} {
                lappend options -through $through
            }
            if {[llength $ends]} {
                lappend options -to $ends
            }
            if {$from ne "top"} {
                say "finding $check paths that leave $from"
            }
            foreach path_end [find_timing_paths {*}$options] {
                set start [get_full_name [get_property $path_end startpoint]]
                set end [get_full_name [get_property $path_end endpoint]]
                set to [level_of $end]
                if {[level_of $start] ne $from || $to eq $from} {
                    continue
                }
                set slack [get_property $path_end slack]
                if {![string is double -strict $slack]} {
                    continue
                }
                set key [list $from $to $check]
                dict incr counts $key
                if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
                    dict set worst $key [list $slack [get_property $path_end startpoint] [get_property $path_end endpoint]]
                }
            }
        }
    }

    # require paths on every boundary
    set expected {}
    foreach tile $tiles {
        regexp {_c(\d+)_r(\d+)$} $tile -> column row
        lappend expected [list top $tile] [list $tile top]
        if {$row > 0} {
            lappend expected [list $tile u_tile_c${column}_r[expr {$row - 1}]]
        }
    }
    foreach pair $expected {
        foreach check {setup hold} {
            if {![dict exists $worst [list {*}$pair $check]]} {
                fail "no $check path found from [lindex $pair 0] to [lindex $pair 1] ([describe {*}$pair])"
            }
        }
    }

    # tabulate and report the worst paths
    set stream [open $report w]
    puts $stream "corner $corner, [setting EWU_CHECK_SOURCE]"
    puts $stream [format "%-14s %-14s %-34s %7s %10s %7s %10s" from to boundary paths setup_ps paths hold_ps]
    set pairs {}
    dict for {key value} $worst {
        set pair [lrange $key 0 1]
        if {$pair ni $pairs} {
            lappend pairs $pair
        }
    }
    set negative 0
    foreach pair [lsort $pairs] {
        set line [format "%-14s %-14s %-34s" {*}$pair [describe {*}$pair]]
        foreach check {setup hold} {
            set key [list {*}$pair $check]
            if {[dict exists $worst $key]} {
                set slack [lindex [dict get $worst $key] 0]
                append line [format " %7d %10.1f" [dict get $counts $key] $slack]
                if {$slack < 0} {
                    fail [format "%s slack %.1f ps from %s to %s (%s)" $check $slack {*}$pair [describe {*}$pair]]
                    incr negative
                }
            } else {
                append line [format " %7d %10s" 0 -]
            }
        }
        puts $stream $line
    }
    say "[llength $pairs] boundaries timed, $negative of their worst slacks negative"
    foreach check {setup hold} {
        set keys {}
        dict for {key value} $worst {
            if {[lindex $key 2] eq $check} {
                lappend keys [list [lindex $value 0] $key]
            }
        }
        set keys [lsort -real -index 0 $keys]
        if {[llength $keys]} {
            say [format "worst %s slack %.1f ps, %s to %s" $check {*}[lindex $keys 0 0] {*}[lrange [lindex $keys 0 1] 0 1]]
        }
        puts $stream "\nworst $check paths of the ten worst boundaries"
        close $stream
        foreach item [lrange $keys 0 9] {
            lassign [dict get $worst [lindex $item 1]] slack start end
            report_checks -path_delay [expr {$check eq "setup" ? "max" : "min"}] -from $start -to $end \
                -format full_clock_expanded -digits 1 >> $report
        }
        set stream [open $report a]
    }
    close $stream
    say "wrote $report"
}
