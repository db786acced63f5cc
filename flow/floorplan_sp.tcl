# Floorplan of the single-port derivative: two SRAMs at the west end, keep-outs and pins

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

# SRAMs: gen_ram[0] holds slots 0 to 3 and goes north, gen_ram[1] south
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend srams $inst
  }
}
set srams [lmap entry [lsort -dictionary -index 0 [lmap inst $srams {list [$inst getName] $inst}]] {lindex $entry 1}]
if { [llength $srams] != 2 } {
  utl::error FLW 11 "Expected two SRAMs, found [llength $srams]."
}
set sram_height [[[lindex $srams 0] getMaster] getHeight]

# Both start at the west core edge, flush with the north and south core edges. Their pins are on
# the bottom edge, so the north one stays R0 and the south one is mirrored (MX) to face the channel.
set north_y [expr { $grid * (($core_ury - $sram_height) / $grid) }]
set slots [list [list $core_llx $north_y R0] [list $core_llx $core_lly MX]]
foreach inst $srams slot $slots {
  lassign $slot x y orientation
  place_macro -macro_name [$inst getName] -location [list [expr { double($x) / $micron }] \
    [expr { double($y) / $micron }]] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}
set sram_east [tcl::mathfunc::max {*}[lmap inst $srams {[$inst getBBox] xMax}]]
set channel_lly [[[lindex $srams 1] getBBox] yMax]
set channel_ury [[[lindex $srams 0] getBBox] yMin]
utl::info FLW 12 [format "SRAM channel %.2f to %.2f um, %.2f um tall" [expr { double($channel_lly) / $micron }] \
  [expr { double($channel_ury) / $micron }] [expr { double($channel_ury - $channel_lly) / $micron }]]

# Keep-outs: a wide halo on the pin edge for pin access, a narrow one elsewhere
set pin_halo [um $::env(FLOORPLAN_PIN_HALO)]
set side_halo [um $::env(FLOORPLAN_SIDE_HALO)]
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

# Pins
# The 120 MHz grade's pin table gives every pin's edge, layer, shape and order. The pixel input and output
# keep their spacing, centred on the channel (west) and on the die's middle (east). The south edge's pins,
# clocks, resets, AXI and scan, keep their order east of the south SRAM: buses keep their pitch, and the
# wider gaps between groups shrink to fit from the SRAM's halo to the east end. Every pin stays on the
# track grid of its layer.
set table_file $::env(FLOORPLAN_PIN_TABLE)
lassign $::env(FLOORPLAN_PIN_TABLE_DIE) table_width table_height
set table [open $table_file r]
set rows {}
foreach line [split [read $table] "\n"] {
  if { [string match "#*" $line] || [string trim $line] eq "" } {
    continue
  }
  if { [llength $line] != 6 } {
    utl::error FLW 13 "Pin table line not understood: $line"
  }
  lappend rows $line
}
close $table

proc track_grid { layer_name } {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set pitch [expr { [$layer getDirection] == "HORIZONTAL" ? [$layer getPitchY] : [$layer getPitchX] }]
  return $pitch
}
proc snap { value pitch } {
  return [expr { $pitch * round(double($value) / $pitch) }]
}

set die_width [expr { double([$die xMax]) / $micron }]
set die_height [expr { double([$die yMax]) / $micron }]
set placed {}
set south {}
foreach row $rows {
  lassign $row name layer_name x1 y1 x2 y2
  if { $y1 == 0 } {
    lappend south [list [expr { ($x1 + $x2) / 2.0 }] $row]
  } elseif { $x1 == 0 || abs($x2 - $table_width) < 0.001 } {
    # Shift by whole tracks, so that the pins keep their spacing and grid.
    set pitch [expr { double([track_grid $layer_name]) / $micron }]
    if { $x1 == 0 } {
      set table_middle [expr { $table_height / 2.0 }]
      set middle [expr { double($channel_lly + $channel_ury) / 2 / $micron }]
      set new_x1 0.0
      set new_x2 [expr { $x2 - $x1 }]
    } else {
      set table_middle [expr { $table_height / 2.0 }]
      set middle [expr { $die_height / 2.0 }]
      set new_x1 [expr { $die_width - ($x2 - $x1) }]
      set new_x2 $die_width
    }
    set shift [snap [expr { $middle - $table_middle }] $pitch]
    lappend placed [list $name $layer_name $new_x1 [expr { $y1 + $shift }] $new_x2 [expr { $y2 + $shift }]]
  } else {
    utl::error FLW 14 "Pin $name is on no edge that the derivative's table maps: $row"
  }
}

set south [lsort -real -index 0 $south]
set first [lindex $south 0 0]
set last [lindex $south end 0]
set new_first [expr { double($sram_east + $side_halo + $pin_halo) / $micron }]
set new_last [expr { $die_width - ($table_width - $last) }]
set dense 0.0
set sparse 0.0
set previous $first
foreach entry [lrange $south 1 end] {
  set gap [expr { [lindex $entry 0] - $previous }]
  if { $gap <= $::env(FLOORPLAN_PIN_BUS_GAP) } {
    set dense [expr { $dense + $gap }]
  } else {
    set sparse [expr { $sparse + $gap }]
  }
  set previous [lindex $entry 0]
}
set scale [expr { ($new_last - $new_first - $dense) / $sparse }]
if { $scale <= 0 || $scale > 1 } {
  utl::error FLW 15 [format "South pins do not fit: scale %.3f for the gaps between groups" $scale]
}
utl::info FLW 16 [format "South pins from %.2f to %.2f um, gaps between groups scaled by %.3f" $new_first $new_last $scale]
set previous_old $first
set previous_new $new_first
foreach entry $south {
  lassign [lindex $entry 1] name layer_name x1 y1 x2 y2
  set centre [lindex $entry 0]
  set gap [expr { $centre - $previous_old }]
  if { $gap > $::env(FLOORPLAN_PIN_BUS_GAP) } {
    set gap [expr { $gap * $scale }]
  }
  set pitch [expr { double([track_grid $layer_name]) / $micron }]
  set new_centre [snap [expr { $previous_new + $gap }] $pitch]
  if { $entry ne [lindex $south 0] && $new_centre - $previous_new < $pitch * 2 - 0.001 } {
    utl::error FLW 17 "Pin $name would come within two tracks of the one before it."
  }
  set half [expr { ($x2 - $x1) / 2.0 }]
  lappend placed [list $name $layer_name [expr { $new_centre - $half }] $y1 [expr { $new_centre + $half }] $y2]
  set previous_old $centre
  set previous_new $new_centre
}

foreach pin $placed {
  lassign $pin name layer_name x1 y1 x2 y2
  set bterm [$block findBTerm $name]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  if { $bterm eq "NULL" || $layer eq "NULL" } {
    utl::error FLW 18 "Pin table names no port or no layer: $pin"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [um $x1] [um $y1] [um $x2] [um $y2]
  $bpin setPlacementStatus FIRM
}
set signal_ports [llength [lmap bterm [$block getBTerms] {expr { [$bterm getSigType] in {POWER GROUND} ? [continue] : $bterm }}]]
if { [llength $placed] != $signal_ports } {
  utl::error FLW 19 "The pin table places [llength $placed] pins, and the block has $signal_ports signal ports."
}
utl::info FLW 20 "[llength $placed] pins placed from [file tail $table_file], mapped to this outline."
