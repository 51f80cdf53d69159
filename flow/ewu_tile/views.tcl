# Tile hand-off views

source flow/config.tcl
source flow/lib.tcl
source flow/ewu_tile/setup.tcl
set_thread_count $ewu::threads
set out [ewu::build_dir]

ewu::open_clocked route $ewu::func_sdc

# write the layout before extraction, which drops the router's patches
ewu::save_stage final
ewu::write_layout final

# extract, report and stream out
ewu::extract final
write_sdc -no_timestamp $out/final.sdc
ewu::stream final
