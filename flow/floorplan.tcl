# Floorplan: SRAM group, keep-outs and pins

set block [ord::get_db_block]
set micron [$block getDefUnits]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_llx [$core xMin]
set core_lly [$core yMin]
set core_urx [$core xMax]
set core_ury [$core yMax]

proc um { value } {
  return [expr { round($value * [[ord::get_db_block] getDefUnits]) }]
}

# SRAMs, in the order of their line slots
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend srams $inst
  }
}
set srams [lmap entry [lsort -dictionary -index 0 [lmap inst $srams {list [$inst getName] $inst}]] {lindex $entry 1}]
if { [llength $srams] != 4 } {
  utl::error FLW 1 "Expected four SRAMs, found [llength $srams]."
}
set sram_master [[lindex $srams 0] getMaster]
set sram_width [$sram_master getWidth]
set sram_height [$sram_master getHeight]

# Both columns start on a site, which is also a Metal2 and Metal4 track.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set pin_halo [um $::env(FLOORPLAN_PIN_HALO)]
set side_halo [um $::env(FLOORPLAN_SIDE_HALO)]
set west_x $core_llx
set east_x [expr { $core_llx + $site_width * int(ceil(double($sram_width + 2 * $side_halo) / $site_width)) }]
set north_y [expr { $grid * (($core_ury - $sram_height) / $grid) }]
set south_y $core_lly

# Each SRAM writes into the next one, so the four go round the group:
# RAM0 north-west, RAM1 north-east, RAM2 south-east, RAM3 south-west.
# Their pins are on the bottom edge, so the north pair stays R0 and the
# south pair is mirrored (MX) to face the channel between them.
set slots [list \
  [list $west_x $north_y R0] \
  [list $east_x $north_y R0] \
  [list $east_x $south_y MX] \
  [list $west_x $south_y MX]]
foreach inst $srams slot $slots {
  lassign $slot x y orientation
  place_macro -macro_name [$inst getName] -location [list [expr { double($x) / $micron }] \
    [expr { double($y) / $micron }]] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}
set group_urx [expr { $east_x + $sram_width }]
set channel_lly [expr { $south_y + $sram_height }]
set channel_ury $north_y

# Keep-outs: a wide halo on the pin edge for pin access, a narrow one elsewhere
proc blockage { x1 y1 x2 y2 args } {
  set micron [[ord::get_db_block] getDefUnits]
  create_blockage -region [list [expr { double($x1) / $micron }] [expr { double($y1) / $micron }] \
    [expr { double($x2) / $micron }] [expr { double($y2) / $micron }]] {*}$args
}
foreach inst $srams {
  set box [$inst getBBox]
  set x1 [expr { max($core_llx, [$box xMin] - $side_halo) }]
  set x2 [expr { min($core_urx, [$box xMax] + $side_halo) }]
  if { [$inst getOrient] == "R0" } {
    blockage $x1 [expr { [$box yMin] - $pin_halo }] $x2 $core_ury
  } else {
    blockage $x1 $core_lly $x2 [expr { [$box yMax] + $pin_halo }]
  }
}

# The channel's mouths stay free for the wires that leave it, if so set.
set mouth [um $::env(FLOORPLAN_MOUTH_BLOCKAGE)]
if { $mouth > 0 } {
  set y1 [expr { $channel_lly + $pin_halo }]
  set y2 [expr { $channel_ury - $pin_halo }]
  blockage $core_llx $y1 [expr { $core_llx + $mouth }] $y2 -soft
  blockage [expr { $group_urx + $side_halo }] $y1 [expr { $group_urx + $side_halo + $mouth }] $y2 -soft
}

# Pins
# Pixels come in on the west edge at the height of the channel and leave on
# the east edge. Registers, clocks, resets and scan come from the south,
# east of the SRAMs. core_clk sits at the middle of the south edge, below
# the die centre that its trunk runs to, with axi_clk beside it.
proc edge_span { edge low high } {
  set micron [[ord::get_db_block] getDefUnits]
  return [format "%s:%.2f-%.2f" $edge [expr { double($low) / $micron }] [expr { double($high) / $micron }]]
}
proc ports { pattern } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [string match $pattern [$bterm getName]] && [[$bterm getNet] getSigType] == "SIGNAL" } {
      lappend names [$bterm getName]
    }
  }
  if { $names == {} } {
    utl::error FLW 2 "No port matches $pattern."
  }
  return [lsort -dictionary $names]
}

# Pins
# Both speed grades take the pins of the table in FLOORPLAN_PIN_TABLE, written by make flow-pins from
# the 120 MHz grade's layout, so that their abstracts are drop-ins for each other. The pins are firm,
# because the flow's pin placement after global placement moves every other pin. With the setting
# empty, the pins are placed afresh under the constraints below, which is how the table was made.
if { [env_var_exists_and_non_empty FLOORPLAN_PIN_TABLE] } {
  set table [open $::env(FLOORPLAN_PIN_TABLE) r]
  set placed 0
  foreach line [split [read $table] "\n"] {
    if { [string match "#*" $line] || [string trim $line] eq "" } {
      continue
    }
    if { [llength $line] != 6 } {
      utl::error FLW 3 "Pin table line not understood: $line"
    }
    lassign $line name layer_name x1 y1 x2 y2
    set bterm [$block findBTerm $name]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if { $bterm eq "NULL" || $layer eq "NULL" } {
      utl::error FLW 4 "Pin table names no port or no layer: $line"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [um $x1] [um $y1] [um $x2] [um $y2]
    $bpin setPlacementStatus FIRM
    incr placed
  }
  close $table
  set signal_ports [llength [lmap bterm [$block getBTerms] {expr { [$bterm getSigType] in {POWER GROUND} ? [continue] : $bterm }}]]
  if { $placed != $signal_ports } {
    utl::error FLW 5 "The pin table places $placed pins, and the block has $signal_ports signal ports."
  }
  utl::info FLW 6 "$placed pins placed from [file tail $::env(FLOORPLAN_PIN_TABLE)]."
} else {
  set channel_middle [expr { ($channel_lly + $channel_ury) / 2 }]
  set die_middle_x [expr { ([$die xMin] + [$die xMax]) / 2 }]
  set die_middle_y [expr { ([$die yMin] + [$die yMax]) / 2 }]
  set span [um $::env(FLOORPLAN_STREAM_PIN_SPAN)]

  set_io_pin_constraint -pin_names [ports s_axis_*] -group -order \
    -region [edge_span left [expr { $channel_middle - $span / 2 }] [expr { $channel_middle + $span / 2 }]]
  set_io_pin_constraint -pin_names [ports m_axis_*] -group -order \
    -region [edge_span right [expr { $die_middle_y - $span / 2 }] [expr { $die_middle_y + $span / 2 }]]

  set clock_pitch [um 10]
  place_pin -pin_name core_clk -layer $::env(FLOORPLAN_VERTICAL_PIN_LAYER) \
    -location [list [expr { double($die_middle_x) / $micron }] [expr { double([$die yMin]) / $micron }]] \
    -pin_size {0.3 1.0} -force_to_die_boundary
  place_pin -pin_name axi_clk -layer $::env(FLOORPLAN_VERTICAL_PIN_LAYER) \
    -location [list [expr { double($die_middle_x + $clock_pitch) / $micron }] [expr { double([$die yMin]) / $micron }]] \
    -pin_size {0.3 1.0} -force_to_die_boundary

  set control_start [expr { $die_middle_x + 2 * $clock_pitch }]
  set control_end [expr { $control_start + 4 * $clock_pitch }]
  set_io_pin_constraint -pin_names [concat [ports *_rst_n] [ports scan_mode] [ports scan_en]] \
    -region [edge_span bottom $control_start $control_end]
  set axi_start [expr { $control_end + $clock_pitch }]
  set axi_end [expr { $axi_start + [um $::env(FLOORPLAN_AXI_PIN_SPAN)] }]
  set_io_pin_constraint -pin_names [ports s_axi_*] -group -order -region [edge_span bottom $axi_start $axi_end]

  # Scan pins pair up and spread evenly over the rest of the south edge, so
  # that the chains, which take their stripes in the pins' west-to-east order,
  # start and end near them.
  set scan_pins {}
  foreach in [ports scan_in*] out [ports scan_out*] {
    lappend scan_pins $in $out
  }
  set scan_start [expr { $axi_end + $clock_pitch }]
  set scan_step [expr { ($core_urx - $pin_halo - $scan_start) / [llength $scan_pins] }]
  set position 0
  foreach name $scan_pins {
    set x [expr { $scan_start + ($position + 0.5) * $scan_step }]
    place_pin -pin_name $name -layer $::env(FLOORPLAN_VERTICAL_PIN_LAYER) \
      -location [list [expr { double($x) / $micron }] [expr { double([$die yMin]) / $micron }]] \
      -pin_size {0.3 1.0} -force_to_die_boundary
    incr position
  }

  place_pins -hor_layers $::env(FLOORPLAN_HORIZONTAL_PIN_LAYER) -ver_layers $::env(FLOORPLAN_VERTICAL_PIN_LAYER) -min_distance 2 \
    -corner_avoidance $::env(FLOORPLAN_PIN_HALO)
}
