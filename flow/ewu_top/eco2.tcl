# Top hold ECO on the timing ECO's layout

source flow/config.tcl
source flow/lib.tcl
source flow/ewu_top/setup.tcl
set_thread_count $ewu::threads
set out [ewu::build_dir]

# first ECO's layout with its own extraction
ewu::read_timing $ewu::block_views
ewu::open_stage eco
set ::clock_tree_built 1
read_sdc $ewu::flow_sdc
set_propagated_clock [all_clocks]
ewu::set_parasitics
ewu::set_dont_use_cells
foreach corner $ewu::corners {
    read_spef -corner $corner $out/eco.spef
}

# The scan inputs carry the shift rate's budget, twice the functional period, which kept hold repair off
# their paths. Like the scan enable, they get ten cycles for setup and keep hold at the edge.
set_multicycle_path -setup 10 -from [get_ports {scan_in[*]}]
set_multicycle_path -hold 9 -from [get_ports {scan_in[*]}]
ewu::report_stage eco2_start
set block [ord::get_db_block]

# note every cell and its master
remove_fillers
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
set_routing_layers -signal $ewu::min_layer-$ewu::top_layer -clock $ewu::clock_min_layer-$ewu::top_layer
global_route -start_incremental

# Buffer each register input below the hold margin on its own pin, a round at a time, in LVT and off
# the row-0 broadcast, whose hold the tile fixes.
set slvt_cells [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $slvt_cells
set inserted 0
for {set round 0} {$round < 6} {incr round} {
    set late {}
    foreach pin [all_registers -data_pins] {
        if {[get_property $pin slack_min] < $ewu::top_hold_margin} {
            lappend late [get_full_name $pin]
        }
    }
    if {![llength $late]} {
        break
    }
    foreach name $late {
        insert_buffer -buffer_cell $ewu::buffer_cell -load_pins [get_pins $name] -buffer_name eco2_hold_[incr inserted]
    }
    ewu::say "eco2: round $round, [llength $late] hold endpoints below the margin"
}

# In shift mode the scan inputs' budget counts from a mean arrival that lies up to 60 ps earlier than in
# function, which this session's constraints do not show. Sign-off found the first flops of chains 8 to 10
# up to 12.9 ps short at FF, so each gets three more buffers, about 9 ps each at FF.
set stream [open build/$ewu::level/reports/scan_chains.txt]
set chains [split [read $stream] "\n"]
close $stream
foreach index [lsearch -all -regexp $chains {^chain }] {
    set first [string trim [lindex $chains [expr {$index + 1}]]]
    set flop [$block findInst $first]
    if {$flop eq "NULL"} {
        error "eco2: no flop $first at the head of [lindex $chains $index]"
    }
    for {set count 0} {$count < 3} {incr count} {
        insert_buffer -buffer_cell $ewu::buffer_cell -load_pins [get_pins [$flop getName]/SI] \
            -buffer_name eco2_hold_[incr inserted]
    }
}
unset_dont_use $slvt_cells
ewu::say "eco2: $inserted hold buffers in front of pins"
ewu::report_stage eco2_sized

# Lock every cell that kept its master, so that only the new buffers move in legalization.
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

# drop the wires of every net on a new cell
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
global_route -end_incremental -guide_file $out/eco2.guide

# The router can stop on a pin without an access point on a net that was not touched (DRT-1231).
# Drop the wires of every net on that pin's cell and route again, up to four times.
for {set attempt 0} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $out/reports/eco2_drc.rpt -verbose 1} message]} {
        break
    }
    # The error carries only its code, so the pin is read from this stage's log.
    set stream [open build/$ewu::level/logs/eco2.log]
    set log [read $stream]
    close $stream
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+)/\S+ does not have access point} $log]
    if {$attempt >= 4 || ![llength $pins]} {
        error $message
    }
    set name [lindex $pins end]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
        error $message
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    ewu::say "eco2: routing again without the wires of [$inst getName]"
}
ewu::say "router violations: [detailed_route_num_drvs]"
filler_placement $ewu::fill_cells

# Join every cell to the supplies, lifting the H-tree's dont_touch flag for global_connect.
set held {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend held $inst
    }
}
global_connect
foreach inst $held {
    $inst setDoNotTouch 1
}

# Write the layout and the database before extraction, which drops the router's patches.
write_def $out/eco2.def
write_verilog -remove_cells [list {*}$ewu::fill_cells $ewu::tap_cell] $out/eco2.v
write_verilog -include_pwr_gnd -remove_cells [list {*}$ewu::fill_cells $ewu::tap_cell] $out/eco2_pg.v
ewu::save_stage eco2

# extract at each corner and report
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $ewu::rcx_rules
write_spef $out/eco2.spef
foreach corner $ewu::corners {
    read_spef -corner $corner $out/eco2.spef
}
ewu::report_stage eco2
ewu::report_clock eco2
write_sdc -no_timestamp $out/eco2.sdc

# stream out with the cells' own layouts
ewu::say "writing $out/eco2.gds"
exec klayout -b -r scripts/def2gds.py -rd tech=$ewu::layer_map \
    -rd lefs=[join [list $ewu::tech_lef {*}$ewu::cell_lefs {*}$ewu::block_lefs]] \
    -rd gds=[join [list {*}$ewu::cell_gds {*}$ewu::block_gds]] \
    -rd design=$ewu::top -rd def_file=$out/eco2.def -rd out=$out/eco2.gds >@ stdout 2>@ stderr
