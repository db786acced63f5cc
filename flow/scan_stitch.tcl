# Scan chains by location, after the first global placement

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

proc is_buffer { inst } {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  return [expr { $cell != "" && [get_property $cell is_buffer] }]
}

proc signal_iterm { inst output } {
  foreach iterm [$inst getITerms] {
    if { ($output && [$iterm isOutputSignal]) || (!$output && [$iterm isInputSignal]) } {
      return $iterm
    }
  }
  return NULL
}

# A port's net, followed through the buffers that the flow put behind it
proc port_load_net { port_name } {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  while { 1 } {
    set loads [lmap iterm [$net getITerms] {expr { [$iterm isInputSignal] ? $iterm : [continue] }}]
    if { [llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]] } {
      return $net
    }
    set net [[signal_iterm [[lindex $loads 0] getInst] 1] getNet]
  }
}

proc driven_by_port { net } {
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![is_buffer [$driver getInst]] } {
      return 0
    }
    set net [[signal_iterm [$driver getInst] 0] getNet]
  }
  return 0
}

proc attach { inst pin net } {
  set iterm [$inst findITerm $pin]
  if { [$iterm getNet] != "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
}

proc output_net { inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_[string tolower $pin]"]
    $iterm connect $net
  }
  return $net
}

proc new_cell { master_name name x y } {
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Serpentine through a set of cells: bands of rows, alternating in x. The
# band height is about the mean spacing of the cells, which keeps each link
# near the shortest. Upward or downward, so that a stripe goes north in its
# west half and comes back in its east half.
proc serpentine { cells direction } {
  if { [llength $cells] < 2 } {
    return $cells
  }
  set xs [lmap cell $cells {lindex [center $cell] 0}]
  set ys [lmap cell $cells {lindex [center $cell] 1}]
  set x_low [tcl::mathfunc::min {*}$xs]
  set x_high [tcl::mathfunc::max {*}$xs]
  set y_low [tcl::mathfunc::min {*}$ys]
  set y_high [tcl::mathfunc::max {*}$ys]
  set area [expr { max(1.0, double($x_high - $x_low)) * max(1.0, double($y_high - $y_low)) }]
  set band [expr { max(1.0, sqrt(3.0 * $area / [llength $cells])) }]
  set keyed {}
  foreach cell $cells x $xs y $ys {
    set row [expr { int(($y - $y_low) / $band) }]
    if { $direction == "down" } {
      set row [expr { int(($y_high - $y) / $band) }]
    }
    set along [expr { $row % 2 ? -$x : $x }]
    lappend keyed [list $row $along $cell]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

proc u_turn { cells } {
  set sorted [lsort -integer -index 1 [lmap cell $cells {list $cell [lindex [center $cell] 0]}]]
  set half [expr { [llength $sorted] / 2 }]
  set west [lmap entry [lrange $sorted 0 [expr { $half - 1 }]] {lindex $entry 0}]
  set east [lmap entry [lrange $sorted $half end] {lindex $entry 0}]
  return [concat [serpentine $west up] [serpentine $east down]]
}

# Scan cells: flops with a scan data and scan enable pin
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master findMTerm SCD] != "NULL" && [$master findMTerm SCE] != "NULL" } {
    lappend cells $inst
  }
}
set total [llength $cells]

# The first clock's flops open one chain, ahead of its lockup latch.
set first_domain [dict create]
foreach cell [all_registers -clock [get_clocks $::env(SCAN_FIRST_CLOCK)] -cells] {
  dict set first_domain [sta::sta_to_db_inst $cell] 1
}
set first_cells [lmap cell $cells {expr { [dict exists $first_domain $cell] ? $cell : [continue] }}]
set other_cells [lmap cell $cells {expr { [dict exists $first_domain $cell] ? [continue] : $cell }}]

# A synchroniser's first stage samples a port: no chain may end on one.
set first_stages [dict create]
foreach cell $cells {
  if { [string match $::env(SCAN_SYNC_PATTERN) [$cell getName]] && [driven_by_port [[$cell findITerm D] getNet]] } {
    dict set first_stages $cell 1
  }
}

# Balanced lengths, and the stripe that holds the first clock's flops
set lengths {}
for { set i 0 } { $i < $chain_count } { incr i } {
  lappend lengths [expr { $total / $chain_count + ($i < $total % $chain_count ? 1 : 0) }]
}
set by_x [lmap entry [lsort -integer -index 1 [lmap cell $cells {list $cell [lindex [center $cell] 0]}]] {lindex $entry 0}]
set first_x [expr { [tcl::mathop::+ {*}[lmap cell $first_cells {lindex [center $cell] 0}]] / max(1, [llength $first_cells]) }]
set first_stripe 0
set start 0
foreach length $lengths {
  set last [lindex $by_x [expr { $start + $length - 1 }]]
  if { [lindex [center $last] 0] >= $first_x } {
    break
  }
  incr first_stripe
  incr start $length
}
set first_stripe [expr { min($first_stripe, $chain_count - 1) }]
if { [llength $first_cells] >= [lindex $lengths $first_stripe] } {
  utl::error FLW 20 "[llength $first_cells] $::env(SCAN_FIRST_CLOCK) flops do not fit into one chain."
}

# Stripes from west to east take the scan ports in the same order.
set ports [lsort -integer -index 1 [lmap bterm [$block getBTerms] {
  expr { [string match scan_in* [$bterm getName]] ? [list $bterm [lindex [[$bterm getBBox] xMin]]] : [continue] }
}]]
if { [llength $ports] != $chain_count } {
  utl::error FLW 21 "Expected $chain_count scan inputs, found [llength $ports]."
}

set other_by_x [lmap entry [lsort -integer -index 1 [lmap cell $other_cells {list $cell [lindex [center $cell] 0]}]] {lindex $entry 0}]
set scan_enable [port_load_net $::env(SCAN_ENABLE_PORT)]
lassign $::env(SCAN_TIE_CELL) tie_master tie_pin
lassign $::env(SCAN_PORT_BUFFER) buffer_master buffer_input buffer_output
set start 0
for { set stripe 0 } { $stripe < $chain_count } { incr stripe } {
  set in_port [lindex $ports $stripe 0]
  regexp {\[(\d+)\]} [$in_port getName] -> index
  set out_port [$block findBTerm "scan_out\[$index\]"]

  set length [lindex $lengths $stripe]
  if { $stripe == $first_stripe } {
    set length [expr { $length - [llength $first_cells] }]
  }
  set order [u_turn [lrange $other_by_x $start [expr { $start + $length - 1 }]]]
  incr start $length
  set lockup_after -1
  if { $stripe == $first_stripe } {
    set lockup_after [expr { [llength $first_cells] - 1 }]
    set order [concat [u_turn $first_cells] $order]
  }
  for { set last [expr { [llength $order] - 1 }] } { $last > 0 } { incr last -1 } {
    if { ![dict exists $first_stages [lindex $order $last]] } {
      break
    }
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  # scan input buffer
  set pin_box [$in_port getBBox]
  set in_buffer [new_cell $buffer_master "scan_in_buffer_$index" [$pin_box xMin] [[$block getCoreArea] yMin]]
  attach $in_buffer $buffer_input [$in_port getNet]
  set previous [output_net $in_buffer $buffer_output]

  set position 0
  foreach cell $order {
    attach $cell SCD $previous
    attach $cell SCE $scan_enable
    set previous [output_net $cell Q]
    if { $position == $lockup_after } {
      lassign [center $cell] x y
      set latch [new_cell $::env(SCAN_LOCKUP_CELL) "scan_lockup_$index" $x $y]
      set tie [new_cell $tie_master "scan_lockup_tie_$index" $x $y]
      attach $latch RESET_B [output_net $tie $tie_pin]
      attach $latch GATE_N [[$cell findITerm CLK] getNet]
      attach $latch D $previous
      set previous [output_net $latch Q]
    }
    incr position
  }

  # scan output: the port's own buffer, or a new one, replaces its tie
  set out_net [$out_port getNet]
  set driver [$out_net getFirstOutput]
  if { $driver != "NULL" && [is_buffer [$driver getInst]] } {
    set out_buffer [$driver getInst]
  } else {
    if { $driver != "NULL" } {
      $driver disconnect
    }
    set pin_box [$out_port getBBox]
    set out_buffer [new_cell $buffer_master "scan_out_buffer_$index" [$pin_box xMin] [[$block getCoreArea] yMin]]
    attach $out_buffer $buffer_output $out_net
  }
  attach $out_buffer [[[signal_iterm $out_buffer 0] getMTerm] getName] $previous
  utl::info FLW 22 "Chain $index: [llength $order] flops[expr { $lockup_after >= 0 ? ", lockup latch after [expr { $lockup_after + 1 }]" : "" }]."
}

# Tie cells that fed the scan outputs now drive nothing.
foreach inst [$block getInsts] {
  set output [signal_iterm $inst 1]
  if { [signal_iterm $inst 0] != "NULL" || $output == "NULL" || [[$inst getMaster] isBlock] } {
    continue
  }
  set net [$output getNet]
  if { $net == "NULL" } {
    odb::dbInst_destroy $inst
  } elseif { [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
    odb::dbInst_destroy $inst
  }
}

# supplies of the new cells
global_connect
