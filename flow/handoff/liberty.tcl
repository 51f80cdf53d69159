# Top timing view of one mode and corner

source flow/config.tcl
source flow/lib.tcl
source flow/ewu_top/setup.tcl
set_thread_count $::env(EWU_THREADS)
set corner $::env(EWU_CORNER)
set mode $::env(EWU_MODE)
set output $::env(EWU_HANDOFF_OUTPUT)

# One corner a session, because with several loaded every view gets the slow clock-to-output.
set ewu::corners [list $corner]
ewu::read_timing [list $::env(EWU_HANDOFF_TILE_VIEWS)]
ewu::say "reading $::env(EWU_HANDOFF_DB)"
read_db $::env(EWU_HANDOFF_DB)
ewu::say "reading $::env(EWU_HANDOFF_SPEF)"
read_spef $::env(EWU_HANDOFF_SPEF)

# read the mode's constraints as the view takes them, without drivers and loads
ewu::say "reading $::env(EWU_HANDOFF_SDC)"
set ::clock_tree_built 1
read_sdc $::env(EWU_HANDOFF_SDC)
set_propagated_clock [all_clocks]

# write the view
set library [expr {$mode eq "func" ? "ewu_top_$corner" : "ewu_top_${mode}_$corner"}]
ewu::say "writing the $mode timing view at $corner into $output"
write_timing_model -library_name $library -cell_name ewu_top $output
