# Top hand-off views

source flow/config.tcl
source flow/lib.tcl
source flow/ewu_top/setup.tcl
set_thread_count $ewu::threads
set out [ewu::build_dir]

ewu::read_timing $ewu::block_views
ewu::open_stage route
set ::clock_tree_built 1
read_sdc $ewu::func_sdc
set_propagated_clock [all_clocks]

# write the layout before extraction, which drops the router's patches
ewu::save_stage final
write_def $out/final.def
write_verilog -remove_cells [list {*}$ewu::fill_cells $ewu::tap_cell] $out/final.v
write_verilog -include_pwr_gnd -remove_cells [list {*}$ewu::fill_cells $ewu::tap_cell] $out/final_pg.v

# extract at each corner and report
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $ewu::rcx_rules
write_spef $out/final.spef
foreach corner $ewu::corners {
    read_spef -corner $corner $out/final.spef
}
ewu::report_stage final
ewu::report_clock final
write_sdc -no_timestamp $out/final.sdc


# stream out with the cells' own layouts
ewu::say "writing $out/final.gds"
exec klayout -b -r scripts/def2gds.py -rd tech=$ewu::layer_map \
    -rd lefs=[join [list $ewu::tech_lef {*}$ewu::cell_lefs {*}$ewu::block_lefs]] \
    -rd gds=[join [list {*}$ewu::cell_gds {*}$ewu::block_gds]] \
    -rd design=$ewu::top -rd def_file=$out/final.def -rd out=$out/final.gds >@ stdout 2>@ stderr
