foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
file delete -force $::env(PICTURE)

# The view is drawn inside the viewer, which closes after it.
proc draw_picture { } {
  gui::fit
  gui::set_display_controls "*" visible false
  foreach layer $::env(PICTURE_LAYERS) {
    gui::set_display_controls "Layers/$layer" visible true
  }
  foreach nets $::env(PICTURE_NETS) {
    gui::set_display_controls "Nets/$nets" visible true
  }
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Blockages/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  if { [info exists ::env(PICTURE_HIGHLIGHT)] } {
    set highlighted 0
    foreach name [split [string trim [read [open $::env(PICTURE_HIGHLIGHT)]]] "\n"] {
      gui::highlight_inst $name 0
      incr highlighted
    }
    puts "Highlighted $highlighted instances"
  }
  set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
  save_image -resolution [expr { $width / $::env(PICTURE_WIDTH) }] $::env(PICTURE)
}

gui::show draw_picture false
if { ![file exists $::env(PICTURE)] } {
  puts "No picture written to $::env(PICTURE)"
  exit 1
}
