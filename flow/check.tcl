# Placed design checks

source flow/config.tcl
source flow/lib.tcl
source flow/$::env(EWU_LEVEL)/setup.tcl
set sdc [expr {[info exists ::env(EWU_SDC)] ? $::env(EWU_SDC) : $ewu::flow_sdc}]

set failures 0
proc fail {text} {
    incr ::failures
    puts "ewu: FAIL $text"
}

ewu::read_timing $ewu::block_views
ewu::open_stage $::env(EWU_STAGE)
set block [ord::get_db_block]

# every object that the constraints name exists
ewu::say "reading $sdc"
utl::teeStringBegin
read_sdc $sdc
set messages [utl::teeStringEnd]
foreach line [split $messages \n] {
    if {[regexp {WARNING|ERROR} $line]} {
        fail "constraints: $line"
    }
}

# every endpoint is constrained
ewu::set_parasitics
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose
set messages [utl::teeStringEnd]
foreach line [split [string trim $messages] \n] {
    if {$line ne ""} {
        fail "timing: $line"
    }
}
ewu::say "checked the constraints and endpoints"

# every macro is placed inside the die, upright, on the track grid and apart from the others
set die [$block getDieArea]
set grid [expr {round($ewu::block_grid * [$block getDbUnitsPerMicron])}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
        fail "macro $name is not fixed"
    }
    if {[$inst getOrient] ne "R0"} {
        fail "macro $name is turned [$inst getOrient]"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fail "macro $name lies outside the die"
    }
    if {[$box xMin] % $grid != 0} {
        fail "macro $name is off the track grid at x [$box xMin]"
    }
    foreach other $macros {
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            fail "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
ewu::say "checked [llength $macros] macros"

# every supply pin is on a supply net, and each supply net is whole
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open
            if {$open <= 10} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            }
        }
    }
}
if {$open > 10} {
    fail "[expr {$open - 10}] more supply pins are not connected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "supply $net: $message"
    }
}
ewu::say "checked the supplies"

if {$failures} {
    ewu::say "$failures checks failed"
    exit 1
}
ewu::say "all checks passed"
