# Die and core outline from the synthesized netlist
#
# The core holds the standard cells, with every flop at the area of its scan
# twin and a tie cell for each tied pin, and the SRAMs at
# FLOORPLAN_UTILIZATION percent. The die is
# FLOORPLAN_ASPECT times as wide as tall. The margins between die and core
# are whole sites and rows, because rows snap to the row grid of the die.

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_verilog $::env(OUTLINE_NETLIST)
link_design $::env(DESIGN_NAME)

set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDefUnits]

# cell areas
set cell_area 0.0
set macro_area 0.0
set flop_count 0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron }]
    continue
  }
  if { [regsub $::env(SCAN_PLAIN_FLOP) $name $::env(SCAN_TWIN_FLOP) twin] } {
    set master [$db findMaster $twin]
    incr flop_count
  }

  # The floorplan gives every tied pin a tie cell of its own.
  set copies 1
  set inputs [lmap mterm [$master getMTerms] {expr { [$mterm getSigType] == "SIGNAL" && [$mterm getIoType] == "INPUT" ? $mterm : [continue] }}]
  if { $inputs == {} } {
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
        set copies [llength [lmap load [[$iterm getNet] getITerms] {expr { [$load isInputSignal] ? $load : [continue] }}]]
      }
    }
  }
  set cell_area [expr { $cell_area + $copies * double([$master getWidth]) * [$master getHeight] / $micron / $micron }]
  incr cell_count $copies
}

# site and row grid
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}
set site_width [expr { double([$site getWidth]) / $micron }]
set row_height [expr { double([$site getHeight]) / $micron }]

# core from area and aspect
set utilization [expr { $::env(FLOORPLAN_UTILIZATION) / 100.0 }]
set aspect $::env(FLOORPLAN_ASPECT)
set margin_x $::env(FLOORPLAN_MARGIN_X)
set margin_y $::env(FLOORPLAN_MARGIN_Y)
set core_area [expr { ($cell_area + $macro_area) / $utilization }]

# Die width = aspect * die height:
# (aspect * (h + 2my) - 2mx) * h = area, solved for the core height h.
set b [expr { 2.0 * ($aspect * $margin_y - $margin_x) }]
set core_height [expr { (-$b + sqrt($b * $b + 4.0 * $aspect * $core_area)) / (2.0 * $aspect) }]
set rows [expr { int(round($core_height / $row_height)) }]
set core_height [expr { $rows * $row_height }]
set sites [expr { int(round($core_area / $core_height / $site_width)) }]
set core_width [expr { $sites * $site_width }]

set die_width [expr { $core_width + 2.0 * $margin_x }]
set die_height [expr { $core_height + 2.0 * $margin_y }]
set start_utilization [expr { 100.0 * ($cell_area + $macro_area) / ($core_width * $core_height) }]

puts [format "cells %d (flops %d), cell area %.1f um2 with scan flops, macro area %.1f um2" \
  $cell_count $flop_count $cell_area $macro_area]
puts [format "core %.2f x %.2f um (%d rows of %d sites), die %.2f x %.2f um, aspect %.3f, utilization %.2f%%" \
  $core_width $core_height $rows $sites $die_width $die_height [expr { $die_width / $die_height }] \
  $start_utilization]
puts [format "DIE_AREA = 0 0 %.2f %.2f" $die_width $die_height]
puts [format "CORE_AREA = %.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr { $margin_x + $core_width }] [expr { $margin_y + $core_height }]]
