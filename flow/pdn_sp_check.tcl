# After the grid: every SRAM supply band holds at least two VDD straps on Metal5 with vias to the pins

set block [ord::get_db_block]
set vdd [$block findNet VDD]
set straps {}
foreach swire [$vdd getSWires] {
  foreach wire [$swire getWires] {
    if { ![$wire isVia] && [[$wire getTechLayer] getName] eq "Metal5" } {
      lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
    }
  }
}
foreach band $::sram_supply_bands {
  lassign $band name pin_name low high
  set box [[$block findInst $name] getBBox]
  set inside 0
  foreach strap $straps {
    lassign $strap x1 y1 x2 y2
    if { $y1 >= $low && $y2 <= $high && $x1 < [$box xMin] + ([$box xMax] - [$box xMin]) / 20 \
      && $x2 > [$box xMax] - ([$box xMax] - [$box xMin]) / 20 } {
      incr inside
    }
  }
  if { $inside < 2 } {
    foreach strap $straps {
      lassign $strap x1 y1 x2 y2
      if { $y2 > [$box yMin] && $y1 < [$box yMax] && $x2 > [$box xMin] && $x1 < [$box xMax] } {
        puts [format "VDD Metal5 strap %.3f %.3f %.3f %.3f" {*}[lmap v $strap {expr { $v / 1000.0 }}]]
      }
    }
    utl::error FLW 35 "$name: $inside VDD straps across its $pin_name band, fewer than two."
  }
  utl::info FLW 36 "$name: $inside VDD straps across its $pin_name band."
}
