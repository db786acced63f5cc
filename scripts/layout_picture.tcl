# Picture of a placed or routed layout

# PICTURE_DEF names the layout, PICTURE_FILE the PNG, CHECK_LEFS the LEFs.
set picture [file normalize $::env(PICTURE_FILE)]
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
file delete -force $picture

# Cells of the data flow's blocks in colours, west to east. Synthesis names
# only the flops after the RTL, so the picture shows the registers and
# leaves the logic between them out.
set blocks {
  *u_line_buffer.* 0
  *u_framer.* 0
  *u_datapath.u_window.* 1
  *u_datapath.gen_direction* 2
  *u_datapath.u_delay_line.* 3
  *u_datapath.u_min_select.* 4
  *u_datapath.u_tap_select.* 5
  *u_datapath.u_output_stage.* 5
  *u_axi_regs.* 6
  *u_status.* 6
}
set commands {}
# PICTURE_MARK, if given, is a file of instance names, one a line: those cells and their signal nets are
# drawn in a colour of their own over the rest, and their clock nets too where PICTURE_MARK_CLOCK is 1.
set marked [dict create]
if { [info exists ::env(PICTURE_MARK)] && $::env(PICTURE_MARK) ne "" } {
  set file [open $::env(PICTURE_MARK) r]
  while { [gets $file line] >= 0 } {
    if { [string trim $line] ne "" } {
      dict set marked [string trim $line] 1
    }
  }
  close $file
}
foreach inst [[ord::get_db_block] getInsts] {
  if { [dict exists $marked [$inst getName]] } {
    lappend commands [list gui::highlight_inst [$inst getName] 7]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set kinds [expr { [info exists ::env(PICTURE_MARK_CLOCK)] && $::env(PICTURE_MARK_CLOCK) eq "1" ? {SIGNAL CLOCK} : {SIGNAL} }]
      if { $net ne "NULL" && [$net getSigType] in $kinds } {
        lappend commands [list gui::highlight_net [$net getName] 7]
      }
    }
    continue
  }
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  foreach { pattern group } $blocks {
    if { [string match $pattern $name] } {
      lappend commands [list gui::highlight_inst $name $group]
      break
    }
  }
}

# About 700 pixels across, which keeps the file small. Supply nets and the
# TopMetal1 straps are hidden, or they cover the cells.
# PICTURE_AREA, if given, is the window to show, x0 y0 x1 y1 in um.
set die [[ord::get_db_block] getDieArea]
set width [expr { double([$die dx]) / [[ord::get_db_block] getDefUnits] }]
set area {}
if { [info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne "" } {
  lassign $::env(PICTURE_AREA) x0 y0 x1 y1
  set width [expr { $x1 - $x0 }]
  set area [list -area [list $x0 $y0 $x1 $y1]]
}
set resolution [expr { $width / 700.0 }]
gui::show [join [concat [list \
  {gui::set_display_controls "*" visible false} \
  {gui::set_display_controls "Layers/*" visible true} \
  {gui::set_display_controls "Layers/TopMetal1" visible false} \
  {gui::set_display_controls "Instances/*" visible true} \
  {gui::set_display_controls "Nets/*" visible true} \
  {gui::set_display_controls "Nets/Power" visible false} \
  {gui::set_display_controls "Nets/Ground" visible false} \
  {gui::set_display_controls "Shape Types/*" visible true} \
  {gui::set_display_controls "Misc/Scale bar" visible true} \
  {gui::set_display_controls "Instances/StdCells/*" visible false}] \
  $commands \
  [list {gui::fit} "save_image $area -resolution $resolution $picture"]] "; "] false

if { ![file exists $picture] } {
  utl::error CHK 20 "No picture was written to $picture."
}
puts "Wrote $picture"
