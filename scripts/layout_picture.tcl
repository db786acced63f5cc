# Picture of a placed or routed layout

# PICTURE_DEF names the layout, PICTURE_FILE the PNG, CHECK_LEFS the LEFs.
set picture [file normalize $::env(PICTURE_FILE)]
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
file delete -force $picture

# About 900 pixels across, which keeps the file small. Supply nets and the
# TopMetal1 straps are hidden, or they cover the cells.
set die [[ord::get_db_block] getDieArea]
set resolution [expr { double([$die dx]) / [[ord::get_db_block] getDefUnits] / 900.0 }]
gui::show [join [list \
  {gui::set_display_controls "*" visible false} \
  {gui::set_display_controls "Layers/*" visible true} \
  {gui::set_display_controls "Layers/TopMetal1" visible false} \
  {gui::set_display_controls "Instances/*" visible true} \
  {gui::set_display_controls "Nets/*" visible true} \
  {gui::set_display_controls "Nets/Power" visible false} \
  {gui::set_display_controls "Nets/Ground" visible false} \
  {gui::set_display_controls "Shape Types/*" visible true} \
  {gui::set_display_controls "Misc/Scale bar" visible true} \
  {gui::fit} \
  "save_image -resolution $resolution $picture"] "; "] false

if { ![file exists $picture] } {
  utl::error CHK 20 "No picture was written to $picture."
}
puts "Wrote $picture"
