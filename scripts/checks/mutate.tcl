# Bad databases for the check self-tests

source scripts/checks/common.tcl
source scripts/checks/scan_trace.tcl

run_check "bad input [optional EWU_MUTATION]" {
    set level [setting EWU_CHECK_LEVEL]
    set mutation [setting EWU_MUTATION]
    set output [setting EWU_CHECK_OUTPUT]
    source flow/config.tcl
    source flow/$level/setup.tcl
    read_db [input_file [setting EWU_CHECK_DB]]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    switch $mutation {
        pin_south {
            # move an operand pin south
            set bpin [lindex [[$block findBTerm "north_op_in\[5\]"] getBPins] 0]
            set box [$bpin getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            place_pin -pin_name "north_op_in\[5\]" -layer $ewu::pin_layer -location [list $x 0] \
                -pin_size [list $ewu::pin_width $ewu::pin_length] -force_to_die_boundary
            say "moved north_op_in\[5\] to the south edge"
        }
        tile_mirrored {
            set tile [$block findInst u_tile_c1_r3]
            $tile setPlacementStatus PLACED
            $tile setOrient MX
            $tile setPlacementStatus FIRM
            say "mirrored u_tile_c1_r3"
        }
        chain_cut {
            # open a scan input
            set chain [lindex [scan::level_chains $level] 2]
            set inst [lindex [dict get $chain elements] 299]
            [$inst findITerm SI] disconnect
            say "opened SI of [$inst getName]"
        }
        slvt {
            # swap a third to SLVT
            set swapped 0
            set count 0
            foreach inst [$block getInsts] {
                set name [[$inst getMaster] getName]
                if {![string match *_ASAP7_75t_L $name] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
                    continue
                }
                incr count
                if {$count % 3} {
                    continue
                }
                set twin [[ord::get_db] findMaster [string range $name 0 end-1]SL]
                if {$twin ne "NULL" && [$inst swapMaster $twin]} {
                    incr swapped
                }
            }
            say "swapped $swapped cells to SLVT"
        }
        wide {
            # widen the die
            set die [$block getDieArea]
            $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMin] + round(1.2 * [$die dx])}] [$die yMax]]
            say "widened the die to [expr {[[$block getDieArea] dx] / double($dbu)}] um"
        }
        narrow {
            # take one block grid step off the die's width, which keeps it about 3:2
            set die [$block getDieArea]
            set step [expr {round($ewu::block_grid * $dbu)}]
            $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] - $step}] [$die yMax]]
            say "narrowed the die to [expr {[[$block getDieArea] dx] / double($dbu)}] um"
        }
        default {
            error "unknown mutation $mutation"
        }
    }

    file mkdir [file dirname $output]
    write_db $output
    say "wrote $output"
} written
