# Scan chain stitching

# Link the scan flops into chains by their placed locations.
# Each chain takes one band of the block, west to east in turn, and runs through it from north to south in rows
# that alternate direction. It ends on a lockup latch that holds the last bit through the high phase of the clock,
# so that the next block down can be clocked late without losing a bit.
# Only flops whose names match one of include (when given) and none of exclude take part.
proc stitch_scan_chains {scan_in scan_out clock_port latch_name row_height report {include {}} {exclude {}}} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set latch_master [$db findMaster $latch_name]
    set clock_net [[$block findBTerm $clock_port] getNet]
    set chains [llength $scan_in]

    # collect the scan flops with their places
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set name [$inst getName]
        if {[llength $include] && ![name_matches $name $include]} {
            continue
        }
        if {[name_matches $name $exclude]} {
            continue
        }
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set total [llength $flops]
    if {$total < $chains} {
        error "scan stitch: only $total scan flops for $chains chains"
    }

    # cut the block into bands of equal length
    set flops [lsort -integer -index 1 $flops]
    set top [[$block getDieArea] yMax]
    set bin [expr {round($row_height * $dbu)}]
    set out [open $report a]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $total / $chains}]
        set last [expr {($chain + 1) * $total / $chains - 1}]
        set band {}
        foreach flop [lrange $flops $first $last] {
            lassign $flop inst x y
            set row [expr {($top - $y) / $bin}]
            set key [expr {$row % 2 ? -$x : $x}]
            lappend band [list $inst $row $key]
        }
        set band [lsort -integer -index 2 $band]
        set band [lsort -integer -index 1 $band]

        # chain input, then flop to flop
        set previous [port_inner_net [lindex $scan_in $chain]]
        puts $out "chain $chain [llength $band] [lindex $scan_in $chain] [lindex $scan_out $chain]"
        foreach entry $band {
            set inst [lindex $entry 0]
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block [$inst getName]_scan]
                [$inst findITerm QN] connect $previous
            }
            puts $out "  [$inst getName]"
        }

        # lockup latch in front of the output buffer, in place of the tie
        set buffer [$block findInst port_out_[string map {[ _ ] {}} [lindex $scan_out $chain]]]
        set tied [[$buffer findITerm A] getNet]
        [$buffer findITerm A] disconnect
        set driver [[lindex [$tied getITerms] 0] getInst]
        if {[llength [$tied getITerms]] == 1 && [string match TIE* [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $tied
        }
        set tail [odb::dbNet_create $block scan_lockup_[string map {[ _ ] {}} [lindex $scan_out $chain]]_net]
        set latch [odb::dbInst_create $block $latch_master scan_lockup_[string map {[ _ ] {}} [lindex $scan_out $chain]]]
        [$latch findITerm D] connect $previous
        [$latch findITerm CLK] connect $clock_net
        [$latch findITerm Q] connect $tail
        [$buffer findITerm A] connect $tail
        # The latch waits at the output, since its input has the whole high phase to arrive.
        $latch setLocation {*}[$buffer getLocation]
        $latch setPlacementStatus PLACED
    }
    close $out
    puts "scan stitch: $total flops in $chains chains"
}

proc name_matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}
