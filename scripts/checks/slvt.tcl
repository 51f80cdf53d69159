# SLVT share check

source scripts/checks/common.tcl

run_check check-slvt {
    # set the specification's limit
    set limit 0.28
    set tile_database [input_file [setting EWU_CHECK_TILE_DB]]
    set top_database [input_file [setting EWU_CHECK_TOP_DB]]

    # Fill, decap and tap cells have no function and are left out, as are the tiles at the top.
    proc count_cells {path} {
        set database [odb::dbDatabase_create]
        odb::read_db $database $path
        set block [[$database getChip] getBlock]
        set cells 0
        set slvt 0
        set flavours {}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            set name [$master getName]
            if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}
                || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
                continue
            }
            if {![regexp {_ASAP7_75t_(L|SL|R)$} $name -> flavour]} {
                error "$path holds $name, which is no ASAP7 standard cell"
            }
            dict incr flavours $flavour
            incr cells
        }
        if {$cells == 0} {
            error "$path holds no standard cells"
        }
        set slvt [expr {[dict exists $flavours SL] ? [dict get $flavours SL] : 0}]
        return [list $cells $slvt $flavours]
    }

    set counts {}
    foreach level {ewu_tile ewu_top} path [list $tile_database $top_database] {
        say "counting the cells of $path"
        lassign [count_cells $path] cells slvt flavours
        dict set counts $level [list $cells $slvt]
        set share [expr {double($slvt) / $cells}]
        say [format "%s: %d cells, %d SLVT, %.1f%% (limit %.0f%%), by flavour %s" $level $cells $slvt \
            [expr {100 * $share}] [expr {100 * $limit}] $flavours]
        if {$share > $limit} {
            fail [format "%s has %.1f%% SLVT cells, over %.0f%%" $level [expr {100 * $share}] [expr {100 * $limit}]]
        }
    }

    # report the whole array
    lassign [dict get $counts ewu_tile] tile_cells tile_slvt
    lassign [dict get $counts ewu_top] top_cells top_slvt
    set cells [expr {16 * $tile_cells + $top_cells}]
    set slvt [expr {16 * $tile_slvt + $top_slvt}]
    say [format "sixteen tiles and the top: %d cells, %.1f%% SLVT" $cells [expr {100.0 * $slvt / $cells}]]
}
