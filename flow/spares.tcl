# Spare clusters: their grid, their cells and the clock nets that can take their flops
#
# The grid covers the channel between the SRAM rows and the region east of the SRAMs, each cut into
# equal cells, with a cluster at the centre of each. Both come from the SRAMs' hard keep-outs and the
# core, so the flow from RTL and the ECO on a released layout find the same places.

proc spare_error { message } {
  utl::error FLW 90 "Spare cells: $message"
}

proc spare_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc spare_distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

# Cluster names and centres, {name x y} in database units
proc spare_grid { } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set south_top [$core yMin]
  set north_bottom [$core yMax]
  set group_east [$core xMin]
  set keep_outs 0
  foreach blockage [$block getBlockages] {
    if { [$blockage isSoft] } {
      continue
    }
    set box [$blockage getBBox]
    incr keep_outs
    set group_east [expr { max($group_east, [$box xMax]) }]
    if { [$box yMin] <= [$core yMin] } {
      set south_top [expr { max($south_top, [$box yMax]) }]
    } else {
      set north_bottom [expr { min($north_bottom, [$box yMin]) }]
    }
  }
  if { $keep_outs == 0 || $north_bottom <= $south_top } {
    spare_error "no channel between the SRAM keep-outs ($keep_outs keep-outs)"
  }

  lassign $::env(SPARE_CHANNEL_GRID) channel_columns channel_rows
  lassign $::env(SPARE_EAST_GRID) east_columns east_rows
  set regions [list \
    [list 0 $channel_columns $channel_rows [$core xMin] $south_top $group_east $north_bottom] \
    [list $channel_columns $east_columns $east_rows $group_east [$core yMin] [$core xMax] [$core yMax]]]
  set clusters {}
  foreach region $regions {
    lassign $region first columns rows x1 y1 x2 y2
    set pitch_x [expr { double($x2 - $x1) / $columns }]
    set pitch_y [expr { double($y2 - $y1) / $rows }]
    for { set column 0 } { $column < $columns } { incr column } {
      for { set row 0 } { $row < $rows } { incr row } {
        lappend clusters [list [format "c%02dr%02d" [expr { $first + $column }] $row] \
          [expr { round($x1 + ($column + 0.5) * $pitch_x) }] [expr { round($y1 + ($row + 0.5) * $pitch_y) }]]
      }
    }
  }
  return $clusters
}

# The cells of one cluster, placed at x y for legalisation, with every input on a tie-low cell of the
# cluster and the flop's clock pin on clock_net. The flop goes to flop_place where one is given, with a
# tie cell of its own beside it. Returns the new instances.
proc spare_cluster_create { cluster x y clock_net { flop_place "" } } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set cells {}
  foreach { kind master_name count } $::env(SPARE_CELLS) {
    set master [$db findMaster $master_name]
    if { $master eq "NULL" } {
      spare_error "no master $master_name"
    }
    for { set n 0 } { $n < $count } { incr n } {
      set inst [odb::dbInst_create $block $master "spare_${cluster}_$kind$n"]
      if { $inst eq "NULL" } {
        spare_error "spare_${cluster}_$kind$n exists already"
      }
      lappend cells $inst
    }
  }

  # inputs in groups of the tie fanout, the flop's on their own
  set fanout $::env(SPARE_TIE_FANOUT)
  set flop_inputs {}
  set gate_inputs {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      if { [[$iterm getMTerm] getName] eq "CLK" } {
        $iterm connect $clock_net
      } elseif { [$inst findITerm CLK] ne "NULL" } {
        lappend flop_inputs $iterm
      } else {
        lappend gate_inputs $iterm
      }
    }
  }
  set groups [list $flop_inputs]
  for { set first 0 } { $first < [llength $gate_inputs] } { incr first $fanout } {
    lappend groups [lrange $gate_inputs $first [expr { $first + $fanout - 1 }]]
  }

  lassign $::env(SPARE_TIE_CELL) tie_master_name tie_pin
  set tie_master [$db findMaster $tie_master_name]
  set ties {}
  foreach group $groups {
    set n [llength $ties]
    set tie [odb::dbInst_create $block $tie_master "spare_${cluster}_tie$n"]
    set net [odb::dbNet_create $block "spare_${cluster}_low$n"]
    [$tie findITerm $tie_pin] connect $net
    foreach iterm $group {
      $iterm connect $net
    }
    lappend ties $tie
  }

  set flop_cells [list [lindex $ties 0]]
  foreach inst $cells {
    if { [$inst findITerm CLK] ne "NULL" } {
      lappend flop_cells $inst
    }
  }
  foreach inst [concat $cells $ties] {
    if { $flop_place ne "" && $inst in $flop_cells } {
      $inst setLocation {*}$flop_place
    } else {
      $inst setLocation $x $y
    }
    $inst setPlacementStatus PLACED
  }
  return [concat $cells $ties]
}

# Cells that pass a clock on: one signal input and one output, buffers, inverters and delay cells
proc spare_passes_clock { inst } {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      incr inputs
    } elseif { [$iterm isOutputSignal] } {
      incr outputs
    }
  }
  return [expr { $inputs == 1 && $outputs == 1 && ![[$inst getMaster] isBlock] }]
}

proc spare_output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The clock tree from the clock ports, as a dict of net name -> {clock kind loads}, where clock is
# core_clk, "core_clk gated" or axi_clk, or "" behind a register's clock gate, and kind is leaf (every
# load a flop's clock pin), upper (every load a buffer that drives a leaf) or other.
proc spare_clock_nets { } {
  set block [ord::get_db_block]
  set nets [dict create]
  set todo {}
  foreach port { core_clk axi_clk } {
    set bterm [$block findBTerm $port]
    if { $bterm eq "NULL" } {
      spare_error "no port $port"
    }
    lappend todo [list [$bterm getNet] $port]
  }
  while { $todo ne {} } {
    set todo [lassign $todo item]
    lassign $item net clock
    if { $net eq "NULL" || [dict exists $nets [$net getName]] } {
      continue
    }
    set loads {}
    set flops 0
    set buffers {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      lappend loads $iterm
      if { [$inst findITerm GCLK] ne "NULL" && $pin eq "CLK" } {
        set gated [expr { [string match u_core_gate.* [$inst getName]] && $clock eq "core_clk" ? "core_clk gated" : "" }]
        lappend todo [list [[$inst findITerm GCLK] getNet] $gated]
      } elseif { $pin eq "CLK" && [$inst findITerm Q] ne "NULL" } {
        incr flops
      } elseif { [spare_passes_clock $inst] } {
        lappend buffers $inst
        lappend todo [list [spare_output_net $inst] $clock]
      }
    }
    dict set nets [$net getName] [list $clock [expr { $flops > 0 && $flops == [llength $loads] ? "leaf" : "" }] \
      [llength $loads] $buffers]
  }

  # A net one level above the leaves drives buffers only, each onto a leaf.
  dict for { name entry } $nets {
    lassign $entry clock kind loads buffers
    if { $kind eq "" } {
      set kind other
      if { $loads > 0 && [llength $buffers] == $loads } {
        set kind upper
        foreach buffer $buffers {
          set out [spare_output_net $buffer]
          if { $out eq "NULL" || ![dict exists $nets [$out getName]] || [lindex [dict get $nets [$out getName]] 1] ne "leaf" } {
            set kind other
          }
        }
      }
    }
    dict set nets $name [list $clock $kind $loads]
  }
  return $nets
}

# Where a flop on this net goes: the mean of the net's loads
proc spare_net_sinks { net } {
  set xs 0
  set ys 0
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [spare_center [$iterm getInst]] x y
      incr xs $x
      incr ys $y
      incr count
    }
  }
  return [list [expr { $xs / $count }] [expr { $ys / $count }]]
}
