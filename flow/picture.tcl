# Layout picture

source flow/config.tcl
source flow/lib.tcl
source flow/$::env(EWU_LEVEL)/setup.tcl

ewu::open_stage $::env(EWU_STAGE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# cells and pins only, each unit in its own colour
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Layers/$ewu::pin_layer" visible true
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Highlight selected" visible true
gui::set_display_controls "Misc/Scale bar" visible true
set colour 0
foreach pattern $ewu::picture_groups {
    ewu::say "highlight $pattern: [select -type Inst -name $pattern -highlight $colour]"
    incr colour
}
gui::clear_selections

# The offscreen view has no size of its own, so the area is given.
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -area $area -width $ewu::picture_width $::env(EWU_PICTURE)
ewu::say "picture $::env(EWU_PICTURE)"
