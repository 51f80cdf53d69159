# Scan chain tracing

namespace eval scan {
    variable roots {}
}

# Only scan pins count as loads, since a scan flop's output also feeds its function.
proc scan::loads {net} {
    set found {}
    set queue [list [list $net 0]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inversions
        if {[dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match *scan* [$bterm getName]]} {
                lappend found [list port [$bterm getName] {} $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set name [$master getName]
            set pin [[$iterm getMTerm] getName]
            if {[$master isBlock]} {
                if {[string match *scan* $pin]} {
                    lappend found [list tile $inst $pin $inversions]
                }
            } elseif {[string match SDF* $name] && $pin eq "SI"} {
                lappend found [list flop $inst $pin $inversions]
            } elseif {[string match DLL* $name] && $pin eq "D"} {
                lappend found [list latch $inst $pin $inversions]
            } elseif {[regexp {^(BUF|HB|INV)} $name] && $pin eq "A"} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend queue [list $output [expr {$inversions + [string match INV* $name]}]]
                }
            }
        }
    }
    return $found
}

# Every flop inverts, because ASAP7's scan flops only have QN.
proc scan::walk {net} {
    set chain [dict create flops 0 latches 0 inversions 0 elements {} end {} problem ""]
    set visited {}
    while 1 {
        set found [scan::loads $net]
        if {[llength $found] == 0} {
            dict set chain problem "is cut after [scan::last $chain]: net [$net getName] reaches no scan pin"
            return $chain
        }
        if {[llength $found] > 1} {
            set names {}
            foreach item $found {
                lappend names [scan::describe $item]
            }
            dict set chain problem "forks after [scan::last $chain] into [join $names {, }]"
            return $chain
        }
        lassign [lindex $found 0] kind object pin inversions
        dict incr chain inversions $inversions
        if {$kind in {port tile}} {
            dict set chain end [list $kind [expr {$kind eq "port" ? $object : "[$object getName]/$pin"}]]
            return $chain
        }
        set name [$object getName]
        if {[dict exists $visited $name]} {
            dict set chain problem "loops back to $name"
            return $chain
        }
        dict set visited $name 1
        dict lappend chain elements $object
        if {$kind eq "flop"} {
            dict incr chain flops
            dict incr chain inversions
            set output [$object findITerm QN]
        } else {
            dict incr chain latches
            set output [$object findITerm Q]
        }
        set net [$output getNet]
        if {$net eq "NULL"} {
            dict set chain problem "stops at $name, whose output is open"
            return $chain
        }
    }
}

proc scan::last {chain} {
    set elements [dict get $chain elements]
    if {[llength $elements] == 0} {
        return "its input"
    }
    return "[llength $elements] cells at [[lindex $elements end] getName]"
}

proc scan::describe {item} {
    lassign $item kind object pin
    if {$kind eq "port"} {
        return "port $object"
    }
    return "[$object getName]/$pin"
}

# find the port behind a net
proc scan::root {net} {
    variable roots
    set key [$net getId]
    if {[dict exists $roots $key]} {
        return [dict get $roots $key]
    }
    set result [list "no driver" 0]
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set result [list [$bterm getName] 0]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        set input ""
        if {[regexp {^(BUF|HB|INV)} $name]} {
            set input [$inst findITerm A]
        } elseif {[string match ICG* $name]} {
            set input [$inst findITerm CLK]
        }
        if {$input eq "" || [$input getNet] eq "NULL"} {
            set result [list "[$inst getName]/[[$iterm getMTerm] getName]" 0]
        } else {
            lassign [scan::root [$input getNet]] port inversions
            set result [list $port [expr {$inversions + [string match INV* $name]}]]
        }
    }
    dict set roots $key $result
    return $result
}

proc scan::pin_root {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return [list "open" 0]
    }
    return [scan::root [$iterm getNet]]
}

proc scan::port_net {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "port $port is missing or open"
    }
    return [$bterm getNet]
}

# follow one hop between tiles
proc scan::hop {net} {
    set found [scan::loads $net]
    if {[llength $found] != 1} {
        set names {}
        foreach item $found {
            lappend names [scan::describe $item]
        }
        return [list "" 0 [expr {[llength $names] ? [join $names {, }] : "nothing"}]]
    }
    return [list [scan::describe [lindex $found 0]] [lindex $found 0 3] ""]
}

proc scan::tile_net {tile pin} {
    set inst [[ord::get_db_block] findInst $tile]
    if {$inst eq "NULL"} {
        error "tile $tile is missing"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return ""
    }
    return [$iterm getNet]
}

# At the top, chains 0 to 7 run down a tile column and back up its return wires, so they are traced by hops.
proc scan::level_chains {level} {
    set chains {}
    if {$level eq "ewu_tile"} {
        for {set i 0} {$i < $ewu::scan_chains} {incr i} {
            set chain [scan::walk [scan::port_net "north_scan_in\[$i\]"]]
            dict set chain index $i
            dict set chain input "north_scan_in\[$i\]"
            dict set chain output "south_scan_out\[$i\]"
            dict set chain clock core_clk
            lappend chains $chain
        }
        return $chains
    }
    for {set i 0} {$i < 11} {incr i} {
        set input "scan_in\[$i\]"
        set output "scan_out\[$i\]"
        if {$i >= 8} {
            set chain [scan::walk [scan::port_net $input]]
            dict set chain clock [expr {$i == 10 ? "fabric_clk" : "core_clk"}]
        } else {
            set chain [scan::column_chain $i $input $output]
            dict set chain clock core_clk
        }
        dict set chain index $i
        dict set chain input $input
        dict set chain output $output
        lappend chains $chain
    }
    return $chains
}

proc scan::column_chain {index input output} {
    set column [expr {$index / 4}]
    set bit [expr {$index % 4}]
    set rows $ewu::tile_rows
    set chain [dict create flops 0 latches 0 inversions 0 elements {} tile_chain $bit hops {} problem ""]

    # list the hops down and back up
    set hops [list [list "port $input" [scan::port_net $input] "u_tile_c${column}_r0/north_scan_in\[$bit\]"]]
    for {set row 0} {$row < $rows} {incr row} {
        set tile u_tile_c${column}_r$row
        set next [expr {$row + 1 < $rows ? "u_tile_c${column}_r[expr {$row + 1}]/north_scan_in\[$bit\]" : "$tile/south_scan_ret_in\[$bit\]"}]
        lappend hops [list "$tile/south_scan_out\[$bit\]" [scan::tile_net $tile "south_scan_out\[$bit\]"] $next]
    }
    for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
        set tile u_tile_c${column}_r$row
        set next [expr {$row > 0 ? "u_tile_c${column}_r[expr {$row - 1}]/south_scan_ret_in\[$bit\]" : "port $output"}]
        lappend hops [list "$tile/north_scan_ret_out\[$bit\]" [scan::tile_net $tile "north_scan_ret_out\[$bit\]"] $next]
    }

    foreach hop $hops {
        lassign $hop from net expected
        if {$net eq ""} {
            dict set chain problem "is open at $from"
            return $chain
        }
        lassign [scan::hop $net] reached inversions problem
        if {$reached ne $expected} {
            dict set chain problem "goes from $from to [expr {$reached ne "" ? $reached : $problem}] instead of $expected"
            return $chain
        }
        dict incr chain inversions $inversions
        dict lappend chain hops $reached
    }
    dict set chain end [list port $output]
    return $chain
}
