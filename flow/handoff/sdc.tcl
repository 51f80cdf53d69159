# Hand-off constraints of one level and mode

source flow/config.tcl
source flow/lib.tcl
source flow/$::env(EWU_LEVEL)/setup.tcl
set_thread_count $::env(EWU_THREADS)
set output $::env(EWU_HANDOFF_OUTPUT)

# Every corner is loaded, so that each budget's reference register lies near the mean arrival at all three.
set ewu::corners {ss tt ff}
set views {}
if {$ewu::level eq "ewu_top"} {
    set views [list $::env(EWU_HANDOFF_TILE_VIEWS)]
}
ewu::read_timing $views
ewu::say "reading $::env(EWU_HANDOFF_DB) and $::env(EWU_HANDOFF_SPEF)"
read_db $::env(EWU_HANDOFF_DB)
foreach corner $ewu::corners {
    read_spef -corner $corner $::env(EWU_HANDOFF_SPEF)
}

# read the mode's constraints on the built tree
ewu::say "reading $::env(EWU_HANDOFF_SDC)"
set ::clock_tree_built 1
read_sdc $::env(EWU_HANDOFF_SDC)
set_propagated_clock [all_clocks]

# write the budgets out as numbers, each against its reference register's clock pin
ewu::say "writing $output"
write_sdc -no_timestamp $output
