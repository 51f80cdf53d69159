# Top timing view against the routed layout

source scripts/checks/common.tcl
source scripts/checks/flat_design.tcl

# Tolerances in ps, from how write_timing_model builds the arcs. It times without the constraints'
# derates, so this check does too, and reports the derates' share apart. Setup and hold are scalars that
# the same timer finds on the same graph, parasitics and ideal input slew as this check, printed to
# 1e-5 ps, so they agree to float rounding, well inside 0.1 ps.
# Clock-to-output is a table over the port driver's own load axis: the path's delay, with the driver's
# lumped delay at its own load swapped for that at each point. The table interpolates between two points
# as the driver's table does, so the lookup differs from the layout timed at that load only by the
# delay calculator's effective capacitance, well inside 0.1 ps on a port net of a few um, and by the
# internal port net's capacitance if the swap counts it, at most the table's slope times that capacitance.
set constraint_tolerance 0.1
set output_tolerance 0.1

# Clock-to-output is looked up at the mode's output load, between the table's first two points.
set output_load 4.0

# sampled ports of each interface and mode
proc bus_sample {name width} {
    set step [expr {($width - 1) / 8}]
    set names {}
    for {set bit 0} {$bit < $width} {incr bit $step} {
        lappend names "$name\[$bit\]"
    }
    if {"$name\[[expr {$width - 1}]\]" ni $names} {
        lappend names "$name\[[expr {$width - 1}]\]"
    }
    return $names
}
set samples(func) [list \
    s_axis_a [concat [bus_sample s_axis_a_tdata 264] s_axis_a_tvalid s_axis_a_tready] \
    s_axis_b [concat [bus_sample s_axis_b_tdata 264] s_axis_b_tvalid s_axis_b_tready] \
    m_axis [concat [bus_sample m_axis_tdata 264] m_axis_tvalid m_axis_tlast m_axis_tready] \
    s_axil [list s_axil_awaddr\[2\] s_axil_awaddr\[11\] s_axil_awvalid s_axil_awready \
        s_axil_wdata\[0\] s_axil_wdata\[15\] s_axil_wdata\[31\] s_axil_wstrb\[0\] s_axil_wstrb\[3\] \
        s_axil_wvalid s_axil_wready s_axil_bvalid s_axil_bready \
        s_axil_araddr\[2\] s_axil_araddr\[11\] s_axil_arvalid s_axil_arready \
        s_axil_rdata\[0\] s_axil_rdata\[15\] s_axil_rdata\[31\] s_axil_rvalid s_axil_rready] \
    irq [list irq]]
set samples(shift) [list scan [concat [bits scan_in 0 10] [bits scan_out 0 10] scan_en]]

# The operating point that each corner's cell library gives, and that the view must carry.
proc library_point {corner} {
    foreach library [ewu::liberty $corner] {
        if {[file extension $library] eq ".lib"} {
            set stream [open [input_file $library]]
            set text [read $stream]
            close $stream
            if {[regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage]
                && [regexp {nom_temperature\s*:\s*(-?[0-9.]+)} $text -> temperature]} {
                return [list $voltage $temperature]
            }
        }
    }
    error "no operating point in the $corner cell libraries"
}

# Read the view's header and every arc of the sampled pins: {pin {{type clock edge rf} value or {index values}}}.
proc read_view {path pins} {
    set stream [open [input_file $path]]
    set lines [split [read $stream] \n]
    close $stream
    set header {}
    set arcs {}
    set pin ""
    set count 0
    foreach line $lines {
        set line [string trim $line]
        if {[regexp {^library \((\S+)\)} $line -> name]} {
            dict set header library $name
        } elseif {[regexp {^(time_unit|capacitive_load_unit|nom_voltage|nom_temperature)\s*[:(]\s*"?([^;")]+)} $line -> key value]} {
            dict set header $key [string trim $value]
        } elseif {[regexp {^pin\("([^"]+)"\)} $line -> name]} {
            set pin [expr {$name in $pins ? $name : ""}]
        } elseif {$pin eq ""} {
            continue
        } elseif {$line eq "timing() \{"} {
            set related ""
            set type ""
        } elseif {[regexp {^related_pin : "([^"]+)";} $line -> related]} {
        } elseif {[regexp {^timing_type : (\w+);} $line -> type]} {
        } elseif {[regexp {^(rise|fall)_constraint\(scalar\)} $line -> rf]} {
            set table [list constraint $rf]
        } elseif {[regexp {^cell_(rise|fall)\(\w+\)} $line -> rf]} {
            set table [list delay $rf]
        } elseif {[regexp {^(rise|fall)_transition} $line]} {
            set table {}
        } elseif {[regexp {^index_1\("([^"]+)"\)} $line -> numbers] && [llength $table]} {
            set index [split [string map {" " ""} $numbers] ,]
        } elseif {[regexp {^values\("([^"]+)"\)} $line -> numbers] && [llength $table]} {
            set values [split [string map {" " ""} $numbers] ,]
            if {$related eq "" || ![regexp {^(setup|hold)_(rising|falling)$|^(rising|falling)_edge$} $type]} {
                error "$path: pin $pin has a table outside a clocked arc ($type, related to '$related')"
            }
            regexp {(rising|falling)} $type -> edge
            set edge [expr {$edge eq "rising" ? "rise" : "fall"}]
            set kind [lindex [split $type _] 0]
            if {$kind in {rising falling}} {
                set kind output
            }
            set rf [lindex $table 1]
            if {[lindex $table 0] eq "constraint"} {
                dict set arcs $pin [list $kind $related $edge $rf] [lindex $values 0]
            } else {
                dict set arcs $pin [list $kind $related $edge $rf] [list $index $values]
            }
            incr count
            set table {}
        }
    }
    foreach key {library time_unit capacitive_load_unit nom_voltage nom_temperature} {
        if {![dict exists $header $key]} {
            error "$path has no $key"
        }
    }
    return [list $header $arcs $count]
}

# linear interpolation and extrapolation in a table
proc lookup {table x} {
    lassign $table index values
    set last [expr {[llength $index] - 2}]
    for {set i 0} {$i < $last && $x > [lindex $index [expr {$i + 1}]]} {incr i} {}
    set x0 [lindex $index $i]
    set x1 [lindex $index [expr {$i + 1}]]
    set y0 [lindex $values $i]
    set y1 [lindex $values [expr {$i + 1}]]
    return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

proc ps {seconds} {
    return [expr {$seconds * 1e12}]
}

# Setup and hold of an input as the view defines them: the worst over every register that it reaches,
# of the data delay from the pin and the check's margin against the capture clock's latency.
proc layout_input_arcs {port} {
    set arcs {}
    foreach rf {rise fall} {
        foreach delay {max min} kind {setup hold} {
            set ends [find_timing_paths -path_delay $delay -${rf}_from [get_ports $port] \
                -group_path_count 1000000 -endpoint_path_count 1]
            foreach end $ends {
                if {[$end is_output_delay] || [$end is_unconstrained]} {
                    continue
                }
                set edge [$end target_clk_edge]
                set clock [get_name [$edge clock]]
                set capture [expr {[$edge transition] eq "^" ? "rise" : "fall"}]
                set data [ps [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]]
                set latency [ps [$end target_clk_delay]]
                set margin [ps [$end margin]]
                set value [expr {$kind eq "setup" ? $data + $margin - $latency : $latency - $data + $margin}]
                set key [list $kind $clock $capture $rf]
                if {![dict exists $arcs $key] || $value > [dict get $arcs $key]} {
                    dict set arcs $key $value
                }
            }
        }
    }
    return $arcs
}

# Clock-to-output as the view defines it: the latest arrival from each clock edge, less the edge's time.
proc layout_output_arcs {port} {
    set arcs {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        foreach edge {rise fall} {
            foreach rf {rise fall} {
                set ends [find_timing_paths -path_delay max -${edge}_from $clock -${rf}_to [get_ports $port]]
                foreach end $ends {
                    set start [get_full_name [get_property $end startpoint]]
                    if {[llength [get_ports -quiet $start]]} {
                        error "$port has a path from the input $start, which this check does not compare"
                    }
                    set arrival [ps [expr {[$end data_arrival_time] - [$clock time $edge]}]]
                    dict set arcs [list output $name $edge $rf] $arrival
                }
            }
        }
    }
    return $arcs
}

# the internal capacitance of an output's net in fF, which the view leaves out
proc port_net_capacitance {port} {
    set net [get_nets -quiet $port]
    if {![llength $net]} {
        error "no net named after the port $port"
    }
    return [expr {1e15 * [$net capacitance [sta::cmd_scene] max]}]
}

# every arc of the sampled ports: {port {key value}}
proc time_sample {mode} {
    set found {}
    foreach {interface ports} $::samples($mode) {
        foreach port $ports {
            if {[get_property [get_ports $port] direction] eq "input"} {
                dict set found $port [layout_input_arcs $port]
            } else {
                dict set found $port [layout_output_arcs $port]
            }
        }
    }
    return $found
}

run_check "check-views [optional EWU_CHECK_MODE] [optional EWU_CHECK_CORNER]" {
    set corner [setting EWU_CHECK_CORNER]
    set mode [setting EWU_CHECK_MODE]
    set view [input_file [setting EWU_CHECK_VIEW]]
    set report [setting EWU_CHECK_REPORT]
    sta::set_thread_count 4
    if {![info exists ::samples($mode)]} {
        error "no sample of ports for the mode $mode"
    }

    # read the layout at one corner
    say "reading the $corner cells and [setting EWU_CHECK_TILE_VIEW]"
    foreach library [ewu::liberty $corner] {
        read_liberty [input_file $library]
    }
    read_liberty [input_file [setting EWU_CHECK_TILE_VIEW]]
    say "reading [setting EWU_CHECK_NETLIST] and [setting EWU_CHECK_SPEF]"
    read_verilog [input_file [setting EWU_CHECK_NETLIST]]
    link_design ewu_top
    read_spef [input_file [setting EWU_CHECK_SPEF]]
    check_annotation
    say "reading [setting EWU_CHECK_SDC]"
    set ::clock_tree_built 1
    read_sdc [input_file [setting EWU_CHECK_SDC]]
    set_propagated_clock [all_clocks]

    # read the view
    set pins {}
    foreach {interface ports} $::samples($mode) {
        foreach port $ports {
            if {![llength [get_ports -quiet $port]]} {
                error "no port $port in the netlist"
            }
        }
        lappend pins {*}$ports
    }
    say "reading $view"
    lassign [read_view $view $pins] header view_arcs count
    say "read $count arcs of [dict size $view_arcs] sampled pins from [dict get $header library]"
    if {[dict get $header time_unit] ne "1ps" || [dict get $header capacitive_load_unit] ne "1,fF"} {
        error "$view is not in ps and fF"
    }

    # compare the operating point
    lassign [library_point $corner] voltage temperature
    if {abs([dict get $header nom_voltage] - $voltage) > 1e-6 || abs([dict get $header nom_temperature] - $temperature) > 1e-6} {
        fail [format "the view is at %s V and %s C, the %s cells at %s V and %s C" \
            [dict get $header nom_voltage] [dict get $header nom_temperature] $corner $voltage $temperature]
    }

    # The internal port nets are measured before the external load goes on.
    set capacitances {}
    foreach port $pins {
        if {[get_property [get_ports $port] direction] eq "output"} {
            dict set capacitances $port [port_net_capacitance $port]
        }
    }
    set_load $::output_load [all_outputs]

    # An input without a delay in the constraints, as the scan enable in shift, is launched by a virtual
    # clock of its own, because the view times every input and the arcs do not depend on the launch.
    set unclocked {}
    foreach port $pins {
        set object [get_ports $port]
        if {[get_property $object direction] eq "input" && ![llength [find_timing_paths -from $object -path_delay min_max]]} {
            if {![llength $unclocked]} {
                create_clock -name view_input -period [get_property [lindex [all_clocks] 0] period]
            }
            set_input_delay 0 -clock view_input $object
            lappend unclocked $port
        }
    }
    if {[llength $unclocked]} {
        say "timing [join $unclocked {, }] from a virtual clock"
    }

    # Time with the constraints' derates for the record, then without them, as write_timing_model does.
    say "timing the sampled ports with the derates"
    set derated [time_sample $mode]
    unset_timing_derate
    say "timing the sampled ports without the derates"
    set nominal [time_sample $mode]

    # compare every arc of the sampled ports
    set rows {}
    set worst {}
    set problems {}
    foreach {interface ports} $::samples($mode) {
        set compared 0
        foreach port $ports {
            set layout [dict get $nominal $port]
            set listed [expr {[dict exists $view_arcs $port] ? [dict get $view_arcs $port] : {}}]
            if {![dict size $layout] && ![dict size $listed]} {
                lappend problems "$port has no timed path in the layout and no arc in the view"
                continue
            }
            foreach key [lsort -unique [concat [dict keys $layout] [dict keys $listed]]] {
                lassign $key kind clock edge rf
                set name [format "%s %s from %s %s" $kind $rf $clock $edge]
                if {![dict exists $listed $key]} {
                    lappend problems [format "%s %s is %.2f ps in the layout and missing from the view" \
                        $port $name [dict get $layout $key]]
                    continue
                }
                if {![dict exists $layout $key]} {
                    lappend problems "$port $name is in the view and has no path in the layout"
                    continue
                }
                set measured [dict get $layout $key]
                set tolerance $::constraint_tolerance
                if {$kind eq "output"} {
                    set table [dict get $listed $key]
                    set value [lookup $table $::output_load]
                    set index [lindex $table 0]
                    set slope [expr {([lindex $table 1 1] - [lindex $table 1 0]) / ([lindex $index 1] - [lindex $index 0])}]
                    set tolerance [expr {$::output_tolerance + abs($slope) * [dict get $capacitances $port]}]
                } else {
                    set value [dict get $listed $key]
                }
                set difference [expr {$value - $measured}]
                if {![dict exists $derated $port $key]} {
                    error "$port $name has a path without the derates and none with them"
                }
                set ocv [expr {$value - [dict get $derated $port $key]}]
                incr compared
                lappend rows [format "%-10s %-20s %-6s %-4s %-10s %-4s %10.2f %10.2f %8.2f %6.2f %9.2f" \
                    $interface $port $kind $rf $clock $edge $value $measured $difference $tolerance $ocv]
                set group [list $interface $kind]
                if {![dict exists $worst $group]} {
                    dict set worst $group [list $difference $port $name $ocv $port]
                }
                lassign [dict get $worst $group] worst_difference worst_port worst_name worst_ocv ocv_port
                if {abs($difference) > abs($worst_difference)} {
                    lassign [list $difference $port $name] worst_difference worst_port worst_name
                }
                if {abs($ocv) > abs($worst_ocv)} {
                    lassign [list $ocv $port] worst_ocv ocv_port
                }
                dict set worst $group [list $worst_difference $worst_port $worst_name $worst_ocv $ocv_port]
                if {abs($difference) > $tolerance} {
                    lappend problems [format "%s %s differs by %.2f ps (view %.2f, layout %.2f, tolerance %.2f)" \
                        $port $name $difference $value $measured $tolerance]
                }
            }
        }
        if {!$compared} {
            lappend problems "no arc of the $interface ports was compared"
        }
    }
    fail_some "arc" $problems 10

    # tabulate, with what the derates would add
    set stream [open $report w]
    puts $stream "[dict get $header library] against the routed layout in $mode mode at $corner, output load $::output_load fF"
    puts $stream "layout without the derates, as the view is written; ocv_ps is the view less the layout with them"
    if {[llength $unclocked]} {
        puts $stream "inputs without a delay in the constraints, timed from a virtual clock: [join $unclocked {, }]"
    }
    puts $stream [format "%-10s %-20s %-6s %-4s %-10s %-4s %10s %10s %8s %6s %9s" \
        interface port arc rf clock edge view_ps layout_ps diff_ps tol_ps ocv_ps]
    puts $stream [join $rows \n]
    puts $stream "\nworst difference of each interface and arc, and the largest share of the derates"
    foreach group [lsort [dict keys $worst]] {
        lassign [dict get $worst $group] difference port name ocv ocv_port
        set line [format "%-10s %-6s %6.2f ps at %s %s, derates up to %.2f ps at %s" {*}$group $difference $port $name $ocv $ocv_port]
        puts $stream $line
        say "worst $line"
    }
    close $stream
    say "[llength $rows] arcs compared, [llength $problems] beyond tolerance or unmatched, report $report"
}
