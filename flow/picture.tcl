# ===========================================================================
# picture.tcl: layout picture of one stage from its DEF
# ===========================================================================

source [file join [file dirname [info script]] read_views.tcl]
read_def $::env(PICTURE_DEF)

# cells and macros over the grid, or the routing of the layers named
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
if {[info exists ::env(PICTURE_LAYERS)] && $::env(PICTURE_LAYERS) ne ""} {
  foreach layer $::env(PICTURE_LAYERS) {
    gui::set_display_controls "Layers/$layer" visible true
  }
} else {
  gui::set_display_controls "Nets/*" visible false
}
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDefUnits]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
exit
