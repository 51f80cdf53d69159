# Hand-off netlists and abstract of one level

source flow/config.tcl
source flow/lib.tcl
source flow/$::env(EWU_LEVEL)/setup.tcl
set_thread_count $::env(EWU_THREADS)
set output $::env(EWU_HANDOFF_OUTPUT)

ewu::say "reading $::env(EWU_HANDOFF_DB)"
read_db $::env(EWU_HANDOFF_DB)

# write the netlists without the fill, decap and tap cells, as the flow does
set physical [list {*}$ewu::fill_cells $ewu::tap_cell]
ewu::say "writing $output.v and ${output}_pg.v"
write_verilog -remove_cells $physical $output.v
write_verilog -include_pwr_gnd -remove_cells $physical ${output}_pg.v

# The tile's abstract is the one that the top was built from, so only the top writes its own.
if {$ewu::level eq "ewu_top"} {
    ewu::say "writing $output.lef"
    write_abstract_lef -bloat_occupied_layers $output.lef
}
