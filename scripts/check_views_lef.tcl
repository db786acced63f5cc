# LEF abstract of the block against its final layout
set design smiltene_eps

proc row { name result detail } {
  puts [list row $name $result $detail]
}

proc um { dbu } {
  return [format %.3f [expr { double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron] }]]
}

proc box_text { box } {
  if { [$box isVia] } {
    return "via [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
  }
  return "[[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

# Layout, with the flow's LEFs
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]

# The abstract, after which any warning of the reader counts as a failure
puts "abstract read begins"
read_lef -library $::env(CHECK_LEF)
puts "abstract read ends"
set master [[ord::get_db] findMaster $design]
if { $master eq "NULL" } {
  row "lef read" FAIL "no macro $design in [file tail $::env(CHECK_LEF)]"
  exit 1
}

# Outline
set width [$master getWidth]
set height [$master getHeight]
set outline "[um $width] x [um $height] um"
if { [$master getType] ne "BLOCK" } {
  row "lef outline" FAIL "class [$master getType], not BLOCK"
} elseif { [$die xMin] != 0 || [$die yMin] != 0 || [$die dx] != $width || [$die dy] != $height } {
  row "lef outline" FAIL "SIZE $outline against DIEAREA [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
} elseif { [$master getOrigin] ne {0 0} } {
  row "lef outline" FAIL "ORIGIN [$master getOrigin]"
} else {
  row "lef outline" pass "SIZE $outline equals DIEAREA"
}

# Pin shapes of each port, as sorted rectangles with their layers
set layout_pins {}
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [box_text $box]
    }
  }
  dict set layout_pins [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] [lsort $shapes]]
}
set abstract_pins {}
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [box_text $box]
    }
  }
  dict set abstract_pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [lsort $shapes]]
}

proc edge { shape width height } {
  lassign $shape layer x1 y1 x2 y2
  if { $x1 == 0 } {
    return west
  } elseif { $x2 == [um $width] } {
    return east
  } elseif { $y1 == 0 } {
    return south
  } elseif { $y2 == [um $height] } {
    return north
  }
  return inside
}

# Signal ports: direction, layer, edge and position as placed
set misses {}
set edges {}
set signal_ports 0
foreach name [lsort -dictionary [dict keys $layout_pins]] {
  lassign [dict get $layout_pins $name] direction type shapes
  if { $type in {POWER GROUND} } {
    continue
  }
  incr signal_ports
  if { ![dict exists $abstract_pins $name] } {
    lappend misses "$name missing"
    continue
  }
  lassign [dict get $abstract_pins $name] abstract_direction abstract_type abstract_shapes
  if { $abstract_direction ne $direction || $abstract_type ne $type } {
    lappend misses "$name is $abstract_direction $abstract_type, placed as $direction $type"
  }
  if { $abstract_shapes ne $shapes } {
    lappend misses "$name at {$abstract_shapes}, placed at {$shapes}"
  }
  foreach shape $abstract_shapes {
    set side [edge $shape $width $height]
    if { $side eq "inside" } {
      lappend misses "$name off the edge at {$shape}"
    }
    dict lappend edges $side $name
  }
}
foreach name [dict keys $abstract_pins] {
  if { ![dict exists $layout_pins $name] } {
    lappend misses "$name not in the layout"
  }
}
set layer_counts {}
foreach name [dict keys $layout_pins] {
  foreach shape [lindex [dict get $layout_pins $name] 2] {
    dict incr layer_counts [lindex $shape 0]
  }
}
if { $misses eq {} } {
  set sides [lmap side {west east south north} {
    expr { [dict exists $edges $side] ? "$side [llength [dict get $edges $side]]" : [continue] }
  }]
  row "lef ports" pass "$signal_ports ports as placed ([join $sides {, }])"
} else {
  row "lef ports" FAIL "[llength $misses] misses: [join [lrange $misses 0 4] {; }]"
}

# Supply pins: on TopMetal1, as placed, and each on a strap of its net
set misses {}
set found {}
foreach {name type} {VDD POWER VSS GROUND} {
  if { ![dict exists $abstract_pins $name] } {
    lappend misses "no $name"
    continue
  }
  lassign [dict get $abstract_pins $name] direction abstract_type shapes
  if { $abstract_type ne $type } {
    lappend misses "$name is $abstract_type"
  }
  if { ![dict exists $layout_pins $name] || [lindex [dict get $layout_pins $name] 2] ne $shapes } {
    lappend misses "$name shapes differ from the placed pins"
  }
  set straps {}
  set net [$block findNet $name]
  if { $net ne "NULL" } {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { ![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1" } {
          lappend straps [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        }
      }
    }
  }
  set loose 0
  foreach shape $shapes {
    lassign $shape layer x1 y1 x2 y2
    if { $layer ne "TopMetal1" } {
      lappend misses "$name has a pin on $layer"
    }
    set covered 0
    foreach strap $straps {
      lassign $strap sx1 sy1 sx2 sy2
      if { $sx1 <= $x1 && $sy1 <= $y1 && $sx2 >= $x2 && $sy2 >= $y2 } {
        set covered 1
        break
      }
    }
    if { !$covered } {
      incr loose
    }
  }
  if { $loose } {
    lappend misses "$loose $name pins on no TopMetal1 strap"
  }
  if { $shapes eq {} } {
    lappend misses "$name has no shape"
  }
  lappend found "$name [llength $shapes]"
}
if { $misses eq {} } {
  row "lef supply" pass "[join $found { and }] pins on TopMetal1 straps, as placed"
} else {
  row "lef supply" FAIL [join [lrange $misses 0 4] "; "]
}

# Obstructions on every signal layer, and nothing on TopMetal2
set obstructed {}
foreach box [$master getObstructions] {
  if { ![$box isVia] } {
    dict lappend obstructed [[$box getTechLayer] getName] $box
  }
}
set missing {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  if { ![dict exists $obstructed $layer] } {
    lappend missing $layer
  }
}
if { $missing eq {} } {
  row "lef obstructions" pass "on [join [dict keys $obstructed] {, }]"
} else {
  row "lef obstructions" FAIL "none on [join $missing {, }]"
}

# Pin access: no obstruction on a pin shape of its own layer, nor within that layer's minimum spacing of
# one, inside the outline
proc overlap { a b } {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr { $ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2 }]
}

proc grow { box margin width height } {
  lassign $box x1 y1 x2 y2
  return [list [expr { max(0, $x1 - $margin) }] [expr { max(0, $y1 - $margin) }] \
    [expr { min($width, $x2 + $margin) }] [expr { min($height, $y2 + $margin) }]]
}

set obstruction_boxes {}
foreach box [$master getObstructions] {
  if { ![$box isVia] } {
    dict lappend obstruction_boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set covered {}
set crowded {}
set pin_layers {}
set keep_clear {}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if { [$box isVia] } {
        continue
      }
      set layer [$box getTechLayer]
      set layer_name [$layer getName]
      dict incr pin_layers $layer_name
      set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set dx [expr { [$box xMax] - [$box xMin] }]
      set dy [expr { [$box yMax] - [$box yMin] }]
      set access [grow $shape [$layer getSpacing] $width $height]
      set spacing [$layer getSpacing [expr { min($dx, $dy) }] [expr { max($dx, $dy) }]]
      dict lappend keep_clear $layer_name [grow $shape $spacing $width $height]
      if { ![dict exists $obstruction_boxes $layer_name] } {
        continue
      }
      set found clear
      foreach obstruction [dict get $obstruction_boxes $layer_name] {
        if { [overlap $obstruction $shape] } {
          set found covered
          break
        } elseif { [overlap $obstruction $access] } {
          set found crowded
        }
      }
      if { $found ne "clear" } {
        lappend $found "[$mterm getName] [box_text $box]"
      }
    }
  }
}
set counts [lmap {layer_name count} $pin_layers { string cat "$layer_name $count" }]
if { $pin_layers eq {} } {
  row "lef pin access" FAIL "no pin shapes"
} elseif { $covered eq {} && $crowded eq {} } {
  row "lef pin access" pass "no obstruction on or within spacing of a pin shape of its layer ([join $counts {, }])"
} else {
  row "lef pin access" FAIL "[llength $covered] pin shapes under an obstruction of their layer, [llength $crowded] more\
    within its spacing: [join [lrange [concat $covered $crowded] 0 2] {; }]"
}

# The rest of every layer that the block occupies stays obstructed: each point of the outline lies under
# an obstruction or within the spacing that the layer's rules give a pin of that width and length.
set gaps {}
foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  set boxes {}
  foreach source [list $obstruction_boxes $keep_clear] {
    if { [dict exists $source $layer_name] } {
      lappend boxes {*}[dict get $source $layer_name]
    }
  }
  set edges [list 0 $width]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    lappend edges [expr { max(0, min($width, $x1)) }] [expr { max(0, min($width, $x2)) }]
  }
  set edges [lsort -integer -unique $edges]
  foreach x [lrange $edges 0 end-1] next [lrange $edges 1 end] {
    set spans {}
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if { $x1 <= $x && $x2 >= $next } {
        lappend spans [list $y1 $y2]
      }
    }
    set y 0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y1 y2
      if { $y1 > $y } {
        break
      }
      set y [expr { max($y, $y2) }]
    }
    if { $y < $height } {
      lappend gaps "$layer_name at x [um $x] to [um $next], y from [um $y]"
      break
    }
  }
}
if { $gaps eq {} } {
  row "lef cover" pass "Metal1 to TopMetal1 obstructed over the outline but for the pins' spacing"
} else {
  row "lef cover" FAIL "open away from the pins on [join [lrange $gaps 0 2] {; }]"
}

set chip_layers {TopMetal2 TopVia2}
set intruders {}
foreach box [$master getObstructions] {
  set layer [expr { [$box isVia] ? [[[$box getTechVia] getTopLayer] getName] : [[$box getTechLayer] getName] }]
  if { $layer in $chip_layers } {
    lappend intruders "obstruction [box_text $box]"
  }
}
dict for {name pin} $abstract_pins {
  foreach shape [lindex $pin 2] {
    if { [lindex $shape 0] in $chip_layers } {
      lappend intruders "$name $shape"
    }
  }
}
if { $intruders eq {} } {
  row "lef TopMetal2" pass "no shape on TopMetal2"
} else {
  row "lef TopMetal2" FAIL "[llength $intruders] shapes: [join [lrange $intruders 0 2] {; }]"
}
puts "abstract checked"
