set stage $::env(FLOW_RESULTS)/$::env(FLOW_STAGE)
set list [open $stage.lefs]
foreach lef [split [string trim [read $list]] \n] {
  read_lef $lef
}
close $list
read_def $stage.def

# cells, macros and pins without the rails, which would hide them
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/M1" visible false
gui::set_display_controls "Layers/M2" visible false

# an explicit area, because an offscreen session has no window size
set die [[ord::get_db_block] getDieArea]
set scale [[ord::get_db_tech] getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($scale)}] [expr {[$die yMax] / double($scale)}]]
save_image -area $area -width 1600 $::env(FLOW_PICTURE)
