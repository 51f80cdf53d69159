# Flat timing of the tiles and the top

source scripts/checks/common.tcl
source scripts/checks/flat_design.tcl

# name the level of a pin or port
proc flat_level {name} {
    if {[regexp {^(u_tile_c\d+_r\d+)/} $name -> tile]} {
        return $tile
    }
    if {[string first / $name] >= 0} {
        return top
    }
    return port
}

proc tile_place {tile} {
    regexp {_c(\d+)_r(\d+)$} $tile -> column row
    return [list $column $row]
}

# name the group of a path from its start and end
proc path_group {from to end} {
    if {$from eq $to} {
        return [expr {$from eq "top" ? "inside the top" : "inside the tile"}]
    }
    set scan [string match */SI $end]
    if {$from eq "port"} {
        if {$to eq "top"} {
            return "inputs to strip"
        }
        if {$to eq "port"} {
            return "inputs to outputs"
        }
        set row [lindex [tile_place $to] 1]
        return [expr {$scan ? "scan in to row $row" : "inputs to row $row"}]
    }
    if {$to eq "port"} {
        if {$from eq "top"} {
            return "strip to outputs"
        }
        set row [lindex [tile_place $from] 1]
        return [expr {[string match scan_out* $end] ? "row $row to scan out" : "row $row to outputs"}]
    }
    if {$from eq "top"} {
        set row [lindex [tile_place $to] 1]
        return [expr {$row == 0 ? "strip to row 0" : "strip to row $row, feed crossing"}]
    }
    lassign [tile_place $from] column row
    if {$to eq "top"} {
        return [expr {$row == 0 ? "row 0 to strip" : "row $row to strip, result crossing"}]
    }
    lassign [tile_place $to] other_column other_row
    if {$other_column == $column && $other_row == $row - 1} {
        return "chain hop"
    }
    if {$other_column == $column && $other_row == $row + 1 && $scan} {
        return "scan hop"
    }
    return "tile to tile"
}

# Port budgets count from the mean clock arrival of every register in the design, which in flat timing
# takes in the tiles' own trees, so paths to and from the ports are listed but judged only by sign-off.
proc judged {key} {
    return [expr {"port" ni [lrange $key 1 2]}]
}

run_check "check-flat-timing [optional EWU_CHECK_CORNER] [optional EWU_CHECK_MODE] ([optional EWU_CHECK_SOURCE])" {
    set started [clock seconds]
    set corner [setting EWU_CHECK_CORNER]
    set mode [setting EWU_CHECK_MODE]
    set report [setting EWU_CHECK_REPORT]
    if {$mode ni {func shift}} {
        error "unknown mode $mode"
    }
    set tiles [load_flat_design $corner]

    # Port budgets count from the mean clock arrival once the tree is built, as in the flow.
    set ::clock_tree_built 1
    set constraints [input_file constraints/ewu_top.$mode.sdc]
    say "reading $constraints"
    read_sdc $constraints
    set_propagated_clock [all_clocks]

    # OpenSTA passes no rising edge through a clock gate whose test enable is held at 1, which would leave
    # every gated register unclocked in shift mode. So scan_en is held at the scan flops alone there.
    if {$mode eq "shift"} {
        set gates {}
        foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
            dict set gates [get_full_name $gate] 1
        }
        set flop_enables {}
        foreach pin [get_pins -hierarchical */SE] {
            set name [get_full_name $pin]
            if {![dict exists $gates [string range $name 0 [string last / $name]-1]]} {
                lappend flop_enables $pin
            }
        }
        unset_case_analysis [get_ports scan_en]
        unset_case_analysis [get_pins {u_tile_*/north_bc_in[74]}]
        set_case_analysis 1 $flop_enables
        say "scan_en held at [llength $flop_enables] scan flops, [dict size $gates] clock gates left free"
    }

    # require a clock at every register
    sta::redirect_string_begin
    set clocked [check_setup -verbose -no_clock]
    set text [sta::redirect_string_end]
    if {!$clocked} {
        error "registers without a clock: [join [lrange [split [string trim $text] \n] 0 2] {, }]"
    }

    # gather the startpoints of each level
    set starts [dict create port [all_inputs -no_clocks]]
    foreach pin [all_registers -clock_pins] {
        dict lappend starts [flat_level [get_full_name $pin]] $pin
    }
    set levels [concat port top $tiles]
    foreach level [lrange $levels 1 end] {
        if {![dict exists $starts $level]} {
            error "found no registers in $level"
        }
    }

    # Each search starts at one level's registers, so every group keeps its own worst path to an endpoint
    # even where a path from another level is worse there.
    set options {-format full_clock_expanded -digits 1 -fields {slew cap fanout}}
    sta::parse_report_path_options check-flat-timing options full 1
    set worst {}
    set counts {}
    set failing {}
    set paths {}
    foreach delay {max min} {
        set check [expr {$delay eq "max" ? "setup" : "hold"}]
        foreach from $levels {
            set searched [clock seconds]
            set found 0
            set strays 0
            set pending {}
            foreach path_end [find_timing_paths -path_delay $delay -from [dict get $starts $from] \
                    -group_path_count 10000000 -endpoint_path_count 1] {
                set start [get_full_name [get_property $path_end startpoint]]
                set slack [get_property $path_end slack]
                if {[flat_level $start] ne $from || ![string is double -strict $slack]} {
                    incr strays
                    continue
                }
                set end [get_full_name [get_property $path_end endpoint]]
                set to [flat_level $end]
                set key [list $check $from $to [path_group $from $to $end]]
                dict incr counts $key
                if {$slack < 0} {
                    dict incr failing $key
                }
                incr found
                if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
                    dict set worst $key [list $slack $start $end]
                    dict set pending $key $path_end
                }
            }
            if {$strays} {
                error "$strays $check paths from $from start elsewhere or have no slack"
            }

            # Path ends last only until the next search, so the worst of each group is written out now.
            dict for {key path_end} $pending {
                sta::redirect_string_begin
                sta::report_path_ends [list $path_end]
                dict set paths $key [sta::redirect_string_end]
            }
            say "$check: $found endpoints reached from [expr {$from eq "port" ? "the inputs" : $from}]\
                ([expr {[clock seconds] - $searched}] s)"
        }
    }

    # The flops' setup and hold checks hold in both modes, so every group has paths in both.
    set expected {}
    foreach level [concat top $tiles] {
        lappend expected [list $level $level]
    }
    foreach tile $tiles {
        lassign [tile_place $tile] column row
        lappend expected [list top $tile] [list $tile top]
        if {$row > 0} {
            lappend expected [list $tile u_tile_c${column}_r[expr {$row - 1}] "chain hop"]
        }
        if {$row < 7} {
            lappend expected [list $tile u_tile_c${column}_r[expr {$row + 1}] "scan hop"]
        }
    }
    foreach check {setup hold} {
        foreach item $expected {
            lassign $item from to group
            if {$group eq ""} {
                set group [path_group $from $to {}]
            }
            if {![dict exists $worst [list $check $from $to $group]]} {
                fail "no $check path from $from to $to ($group)"
            }
        }
    }

    # order the groups
    set order {
        "inside the top" "inside the tile" "strip to row*" "row * to strip*" "chain hop" "scan hop"
        "tile to tile" "inputs to*" "scan in*" "strip to outputs" "row * to outputs" "row * to scan out"
    }
    set rows {}
    dict for {key value} $worst {
        set row [list [lsearch -glob $order [lindex $key 3]] {*}[lrange $key 1 3]]
        if {$row ni $rows} {
            lappend rows $row
        }
    }
    set rows [lsort -dictionary -index 1 [lsort -dictionary -index 2 $rows]]
    set rows [lsort -integer -index 0 $rows]

    # fail on every negative group
    set negative {}
    dict for {key value} $worst {
        if {[judged $key] && [lindex $value 0] < 0} {
            lappend negative [list [lindex $value 0] $key]
        }
    }
    foreach item [lsort -real -index 0 $negative] {
        lassign $item slack key
        lassign $key check from to group
        fail [format "%s slack %.1f ps from %s to %s (%s), %d of %d paths negative" \
            $check $slack $from $to $group [dict get $failing $key] [dict get $counts $key]]
    }

    # A path that starts at neither a register nor an input would escape the groups.
    foreach check {setup hold} delay {max min} {
        set least {}
        set least_judged {}
        dict for {key value} $worst {
            if {[lindex $key 0] ne $check} {
                continue
            }
            if {$least eq "" || [lindex $value 0] < [lindex $least 0]} {
                set least [list [lindex $value 0] $key]
            }
            if {[judged $key] && ($least_judged eq "" || [lindex $value 0] < [lindex $least_judged 0])} {
                set least_judged [list [lindex $value 0] $key]
            }
        }
        set design [worst_slack -$delay]
        if {$least eq "" || abs($design - [lindex $least 0]) > 0.01} {
            fail [format "worst %s slack of the design %.2f ps is in no group" $check $design]
        }
        if {$least_judged ne ""} {
            lassign $least_judged slack key
            say [format "worst %s slack %.1f ps from %s to %s (%s), %.1f ps with the ports" \
                $check $slack {*}[lrange $key 1 3] $design]
        }
    }

    # tabulate the groups
    set stream [open $report w]
    puts $stream "Flat timing at $corner in $mode mode, $constraints, [setting EWU_CHECK_SOURCE]"
    puts $stream "The paths columns count a group's endpoints, each timed on its worst path from the group's start level."
    set heading [format "%-14s %-14s %-34s %7s %10s %7s %10s" from to group paths setup_ps paths hold_ps]
    foreach part {judged ports} {
        if {$part eq "judged"} {
            puts $stream "\nTiles, top and boundaries\n\n$heading"
        } else {
            puts $stream "\nPorts, for reference: their budgets count from the mean clock arrival of every"
            puts $stream "register, the tiles' included, and are judged by sign-off of the top.\n\n$heading"
        }
        foreach row $rows {
            if {[judged [list - {*}[lrange $row 1 2]]] != ($part eq "judged")} {
                continue
            }
            set line [format "%-14s %-14s %-34s" {*}[lrange $row 1 3]]
            foreach check {setup hold} {
                set key [list $check {*}[lrange $row 1 3]]
                if {[dict exists $worst $key]} {
                    append line [format " %7d %10.1f" [dict get $counts $key] [lindex [dict get $worst $key] 0]]
                } else {
                    append line [format " %7d %10s" 0 -]
                }
            }
            puts $stream $line
        }
    }
    say "[llength $rows] groups timed, [llength $negative] of their worst slacks negative"

    # list the start and end of every worst path
    puts $stream "\n\nStart and end of the worst path of every group"
    foreach check {setup hold} {
        puts $stream ""
        foreach row $rows {
            set key [list $check {*}[lrange $row 1 3]]
            if {[dict exists $worst $key]} {
                lassign [dict get $worst $key] slack start end
                puts $stream [format "%-5s %-14s %-14s %-34s %10.1f  %s  %s" $check {*}[lrange $row 1 3] $slack $start $end]
            }
        }
    }

    # write the worst paths of the failing and the worst groups
    foreach check {setup hold} {
        set keys {}
        dict for {key value} $worst {
            if {[lindex $key 0] eq $check} {
                lappend keys [list [lindex $value 0] $key]
            }
        }
        set shown 0
        puts $stream "\n\nWorst $check path of each failing group, of the ten worst groups and of each negative port group"
        foreach item [lsort -real -index 0 $keys] {
            lassign $item slack key
            if {[judged $key]} {
                if {$slack >= 0 && $shown >= 10} {
                    continue
                }
                incr shown
            } elseif {$slack >= 0} {
                continue
            }
            puts $stream [format "\n%s from %s to %s (%s), slack %.1f ps" {*}$key $slack]
            puts $stream [dict get $paths $key]
        }
    }
    close $stream
    say "wrote $report in [expr {[clock seconds] - $started}] s"
}
