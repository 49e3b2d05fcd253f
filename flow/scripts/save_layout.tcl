# Layout picture of a stage

source $::env(SCRIPTS_DIR)/util.tcl
set stage [expr {[env_var_exists_and_non_empty REPORT_STAGE] ? $::env(REPORT_STAGE) : "3_place"}]
read_db $::env(RESULTS_DIR)/$stage.odb

# Show cells, macros, pins and blockages, without wires.
proc draw_layout {picture} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  save_image -resolution [expr {$height / 1000.0}] $picture
}
gui::show "draw_layout $::env(PICTURE)" false
puts "layout picture: $::env(PICTURE)"
