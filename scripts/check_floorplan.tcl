# Floorplan and scan targets, held to the placed design and the flow's settings

# CHECK_FLOORPLAN and CHECK_PLACED name the DEFs, CHECK_CONFIG the settings
# and CHECK_LEFS the LEFs. Anything that cannot be read stops the script
# with an error, so it fails as a miss does.
set floorplan_def $::env(CHECK_FLOORPLAN)
set placed_def $::env(CHECK_PLACED)
set config_file $::env(CHECK_CONFIG)
set failures {}
proc fail { message } {
  global failures
  lappend failures $message
  puts "FAIL $message"
}
proc pass { message } {
  puts "pass $message"
}

# Flow settings
source [file join [file dirname [info script]] settings.tcl]
read_settings $config_file

if { [setting MAX_ROUTING_LAYER] == "Metal5" } {
  pass "signals route up to Metal5"
} else {
  fail "MAX_ROUTING_LAYER is [setting MAX_ROUTING_LAYER], not Metal5"
}
if { [setting FLOORPLAN_UTILIZATION] == 53 } {
  pass "outline sized at 53% utilization"
} else {
  fail "FLOORPLAN_UTILIZATION is [setting FLOORPLAN_UTILIZATION], not 53"
}
if { [setting SCAN_CHAINS] == 8 } {
  pass "eight scan chains set"
} else {
  fail "SCAN_CHAINS is [setting SCAN_CHAINS], not 8"
}
foreach name [dict keys $settings] {
  if { [string match *TopMetal2* [dict get $settings $name]] } {
    fail "setting $name uses TopMetal2"
  }
}

proc um { dbu } {
  return [expr { double($dbu) / 1000.0 }]
}
proc box_text { box } {
  return [format "(%.2f %.2f %.2f %.2f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Outline and starting utilization, from the floorplan in a database of its own
set floorplan_db [odb::dbDatabase_create]
foreach lef $::env(CHECK_LEFS) {
  odb::read_lef $floorplan_db $lef
}
odb::read_def [$floorplan_db getTech] $floorplan_def
set floorplan [[$floorplan_db getChip] getBlock]
if { [$floorplan getDefUnits] != 1000 } {
  utl::error CHK 2 "DEF units are [$floorplan getDefUnits], not 1000 per micron."
}
set die [$floorplan getDieArea]
set core [$floorplan getCoreArea]
set die_text [format "0 0 %.2f %.2f" [um [$die xMax]] [um [$die yMax]]]
set core_text [format "%.2f %.2f %.2f %.2f" [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
# The outline was frozen at RTL freeze, so it is held to those figures and not only to the settings. The two
# speed grades share one outline with four two-port SRAMs, two on each core edge; the single-port derivative
# has its own, frozen at its own RTL freeze, with one SRAM on each edge. The SRAM master tells them apart.
set levels {
  RM_IHPSG13_2P_512x16_c2_bm_bist {"0 0 1805.28 899.64" "10.08 11.34 1795.20 888.30" 2}
  RM_IHPSG13_1P_256x64_c2_bm_bist {"0 0 1584.48 790.02" "10.08 11.34 1574.40 778.68" 1}
}
set sram_masters [lsort -unique [lmap inst [$floorplan getInsts] {
  expr { [[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue] }
}]]
if { [llength $sram_masters] != 1 || ![dict exists $levels $sram_masters] } {
  utl::error CHK 3 "SRAM masters $sram_masters are not those of a known level."
}
lassign [dict get $levels $sram_masters] frozen_die frozen_core srams_per_edge
if { [$die xMin] == 0 && [$die yMin] == 0 && $die_text == $frozen_die && $die_text == [join [setting DIE_AREA]] } {
  pass "die is the frozen outline $die_text"
} else {
  fail "die $die_text differs from the frozen $frozen_die or from DIE_AREA [setting DIE_AREA]"
}
if { $core_text == $frozen_core && $core_text == [join [setting CORE_AREA]] } {
  pass "core is the frozen outline $core_text"
} else {
  fail "core $core_text differs from the frozen $frozen_core or from CORE_AREA [setting CORE_AREA]"
}
set die_area [expr { [um [$die dx]] * [um [$die dy]] }]
set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
puts [format "die area %.0f um2, core area %.0f um2" $die_area $core_area]
set aspect [expr { double([$die dx]) / [$die dy] }]
if { $aspect > 1.9 && $aspect < 2.1 } {
  pass [format "die aspect %.3f" $aspect]
} else {
  fail [format "die aspect %.3f is not about 2" $aspect]
}

# Starting utilization
# The outline was sized for 53.0% at RTL freeze. Release 1.5's pair-sum delay line and slot line buffer
# take about 550 flops out, so the grades' outline now starts near 50.6%. The figure is reported against the
# freeze figure, and only a start above the freeze band fails, because no logic is added to reach a size.
set freeze_utilization 53.0
set area 0.0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  set area [expr { $area + [um [$master getWidth]] * [um [$master getHeight]] }]
}
set utilization [expr { 100.0 * $area / $core_area }]
set change [expr { $utilization - $freeze_utilization }]
if { $utilization <= $freeze_utilization + 1.5 } {
  pass [format "starting utilization %.2f%% (cells and SRAMs %.0f um2), %+.2f points from %.1f%% at RTL freeze" \
    $utilization $area $change $freeze_utilization]
} else {
  fail [format "starting utilization %.2f%% is above %.1f%% at RTL freeze by more than 1.5 points" \
    $utilization $freeze_utilization]
}

# Placed design
proc macros { } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend found $inst
    }
  }
  return $found
}
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $placed_def
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set pin_halo [expr { round([setting FLOORPLAN_PIN_HALO] * [$block getDefUnits]) }]
set side_halo [expr { round([setting FLOORPLAN_SIDE_HALO] * [$block getDefUnits]) }]

# SRAMs: a group at the west end, two columns in the grades and one in the derivative, the north row R0 on
# the north core edge, the south row MX on the south edge, every signal pin on the channel side
set srams [macros]
if { [llength $srams] == 2 * $srams_per_edge } {
  pass "[llength $srams] SRAMs"
} else {
  fail "[llength $srams] SRAMs, not [expr { 2 * $srams_per_edge }]"
}
set north {}
set south {}
set group_urx [$core xMin]
foreach inst $srams {
  set box [$inst getBBox]
  set name [$inst getName]
  set group_urx [expr { max($group_urx, [$box xMax]) }]
  if { [$box xMin] % $grid || [$box yMin] % $grid } {
    fail "$name [box_text $box] is off the manufacturing grid"
  }
  if { ![$inst isFixed] } {
    fail "$name is not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax] } {
    fail "$name [box_text $box] leaves the core"
  }
  if { [$box yMax] == [$core yMax] } {
    lappend north $inst
    set wanted R0
  } elseif { [$box yMin] == [$core yMin] } {
    lappend south $inst
    set wanted MX
  } else {
    fail "$name [box_text $box] is on neither the north nor the south core edge"
    continue
  }
  if { [$inst getOrient] == $wanted } {
    pass "$name [box_text $box] is $wanted"
  } else {
    fail "$name is [$inst getOrient], not $wanted"
  }
  set pins 0
  set away 0
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] && ![$iterm isOutputSignal] } {
      continue
    }
    incr pins
    set pin [$iterm getBBox]
    if { ($wanted == "R0" && [$pin yMin] != [$box yMin]) || ($wanted == "MX" && [$pin yMax] != [$box yMax]) } {
      incr away
    }
  }
  if { $away } {
    fail "$away of the $pins signal pins of $name do not face the channel"
  } else {
    pass "all $pins signal pins of $name face the channel"
  }
}
if { [llength $north] == $srams_per_edge && [llength $south] == $srams_per_edge } {
  pass "$srams_per_edge SRAMs on each core edge"
} else {
  fail "[llength $north] SRAMs on the north edge and [llength $south] on the south"
}
foreach pair [list $north $south] {
  set west [tcl::mathfunc::min {*}[lmap inst $pair {[$inst getBBox] xMin}]]
  if { $west != [$core xMin] } {
    fail "an SRAM pair does not start at the west core edge"
  }
}
set channel_lly [tcl::mathfunc::max {*}[lmap inst $south {[$inst getBBox] yMax}]]
set channel_ury [tcl::mathfunc::min {*}[lmap inst $north {[$inst getBBox] yMin}]]

# Keep-outs: a blockage over each halo, and no cell in one
set halos {}
foreach inst $srams {
  set box [$inst getBBox]
  set x1 [expr { max([$core xMin], [$box xMin] - $side_halo) }]
  set x2 [expr { min([$core xMax], [$box xMax] + $side_halo) }]
  if { [$inst getOrient] == "R0" } {
    lappend halos [list [$inst getName] $x1 [expr { [$box yMin] - $pin_halo }] $x2 [$core yMax]]
  } else {
    lappend halos [list [$inst getName] $x1 [$core yMin] $x2 [expr { [$box yMax] + $pin_halo }]]
  }
}
foreach halo $halos {
  lassign $halo name x1 y1 x2 y2
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if { ![$blockage isSoft] && [$area xMin] <= $x1 && [$area yMin] <= $y1 && [$area xMax] >= $x2 && [$area yMax] >= $y2 } {
      set covered 1
    }
  }
  if { $covered } {
    pass "$name has a hard blockage over its halo"
  } else {
    fail "$name has no blockage over its halo"
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  foreach halo $halos {
    lassign $halo name x1 y1 x2 y2
    if { [$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2 } {
      if { $intruders < 10 } {
        fail "[$inst getName] lies in the halo of $name"
      }
      incr intruders
    }
  }
}
if { $intruders == 0 } {
  pass "no cell in a halo"
} else {
  fail "$intruders cells in halos"
}

# Pin sides
proc pin_side { bterm } {
  set die [[ord::get_db_block] getDieArea]
  set box [$bterm getBBox]
  if { [$box xMin] == [$die xMin] } {
    return west
  } elseif { [$box xMax] == [$die xMax] } {
    return east
  } elseif { [$box yMin] == [$die yMin] } {
    return south
  } elseif { [$box yMax] == [$die yMax] } {
    return north
  }
  return inside
}
set misplaced 0
set signal_ports 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
    continue
  }
  incr signal_ports
  set side [pin_side $bterm]
  set box [$bterm getBBox]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  if { [string match s_axis_* $name] } {
    set ok [expr { $side == "west" && $y > $channel_lly && $y < $channel_ury }]
    set wanted "west edge, beside the channel"
  } elseif { [string match m_axis_* $name] } {
    set ok [expr { $side == "east" }]
    set wanted "east edge"
  } else {
    set ok [expr { $side == "south" && $x > $group_urx }]
    set wanted "south edge, east of the SRAMs"
  }
  if { !$ok } {
    fail "port $name is on the $side side, not the $wanted"
    incr misplaced
  }
  if { [llength [$bterm getBPins]] == 0 } {
    fail "port $name has no pin shape"
  }
}
if { $misplaced == 0 } {
  pass "$signal_ports signal ports on their sides"
}

# Scan chains, traced from each scan input to its scan output. Cells with one
# input (buffers, delay cells) are passed through. The clock domain of a flop
# is the port that its clock pin leads back to.
proc signal_iterms { inst direction } {
  set found {}
  foreach iterm [$inst getITerms] {
    if { ($direction == "in" && [$iterm isInputSignal]) || ($direction == "out" && [$iterm isOutputSignal]) } {
      lappend found $iterm
    }
  }
  return $found
}
proc source_port { net } {
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set clock [$inst findITerm CLK]
    set inputs [signal_iterms $inst in]
    if { $clock != "NULL" && [$inst findITerm GCLK] != "NULL" } {
      set net [$clock getNet]
    } elseif { [llength $inputs] == 1 } {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}
# The next cell of a chain behind a net: a scan flop's SCD, a lockup latch's
# D or the chain's scan output, searched through cells with one input.
proc chain_step { net out_name } {
  set nets [list $net]
  for { set depth 0 } { $depth < 16 && $nets != {} } { incr depth } {
    set further {}
    foreach net $nets {
      if { [lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $out_name] >= 0 } {
        return [list port ""]
      }
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if { [is_scan_cell $inst] && $pin == "SCD" } {
          return [list flop $inst]
        } elseif { [$inst findITerm GATE_N] != "NULL" && $pin == "D" } {
          return [list latch $inst]
        } elseif { [llength [signal_iterms $inst in]] == 1 && [llength [signal_iterms $inst out]] == 1 } {
          set output [[lindex [signal_iterms $inst out] 0] getNet]
          if { $output != "NULL" } {
            lappend further $output
          }
        }
      }
    }
    set nets $further
  }
  return [list none ""]
}

proc is_scan_cell { inst } {
  set master [$inst getMaster]
  return [expr { [$master findMTerm SCD] != "NULL" && [$master findMTerm SCE] != "NULL" }]
}

set scan_cells [lmap inst [$block getInsts] {expr { [is_scan_cell $inst] ? $inst : [continue] }}]
set chained [dict create]
set lengths {}
set chain_ports [lsort -dictionary [lmap bterm [$block getBTerms] {
  expr { [string match scan_in* [$bterm getName]] ? [$bterm getName] : [continue] }
}]]
foreach in_name $chain_ports {
  regexp {\[(\d+)\]} $in_name -> index
  set out_name "scan_out\[$index\]"
  set net [[$block findBTerm $in_name] getNet]
  set flops {}
  set domains {}
  set latches 0
  set reached 0
  for { set step 0 } { $step < 100000 } { incr step } {
    lassign [chain_step $net $out_name] kind inst
    set next ""
    if { $kind == "port" } {
      set reached 1
      break
    } elseif { $kind == "flop" } {
      set next [[$inst findITerm Q] getNet]
      lappend flops $inst
      set domain [source_port [[$inst findITerm CLK] getNet]]
      if { [llength $domains] && [lindex $domains end] != $domain && [lindex $domains end] != "latch" } {
        fail "chain $index passes from [lindex $domains end] to $domain at [$inst getName] without a lockup latch"
      }
      lappend domains $domain
    } elseif { $kind == "latch" } {
      set next [[lindex [signal_iterms $inst out] 0] getNet]
      lappend domains latch
      incr latches
      if { [[$inst findITerm RESET_B] getNet] == "NULL" || [source_port [[$inst findITerm RESET_B] getNet]] != "" } {
        fail "lockup latch [$inst getName] has no tie on RESET_B"
      }
    }
    if { $next == "" || $next == "NULL" } {
      break
    }
    set net $next
  }
  if { !$reached } {
    fail "chain $index from $in_name does not reach $out_name ([llength $flops] flops traced)"
    continue
  }
  foreach flop $flops {
    if { [dict exists $chained $flop] } {
      fail "[$flop getName] sits in two chains"
    }
    dict set chained $flop $index
  }
  set last [lindex $flops end]
  if { [string match [setting SCAN_SYNC_PATTERN] [$last getName]] && [source_port [[$last findITerm D] getNet]] != "" } {
    fail "chain $index ends on the synchroniser's first stage [$last getName]"
  }
  set order [lsort -unique [lmap domain $domains {expr { $domain == "latch" ? [continue] : $domain }}]]
  pass "chain $index: [llength $flops] flops, $latches lockup latches, clocks $order"
  lappend lengths [llength $flops]
}
if { [llength $lengths] == [setting SCAN_CHAINS] } {
  pass "[llength $lengths] chains stitched"
} else {
  fail "[llength $lengths] chains stitched, not [setting SCAN_CHAINS]"
}
# The flow stitches chains within one flop of each other. CHECK_CHAIN_SPREAD widens that for a layout
# whose ECO put new flops into the chains beside flops of their own clock.
set spread 1
if { [info exists ::env(CHECK_CHAIN_SPREAD)] && $::env(CHECK_CHAIN_SPREAD) ne "" } {
  set spread $::env(CHECK_CHAIN_SPREAD)
}
if { $lengths != {} && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= $spread } {
  pass "chains balanced within $spread ([tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops: $lengths)"
} else {
  fail "chains unbalanced beyond $spread: $lengths"
}

# Spare flops
# An unused spare flop (spare_*, with its D on a tie net or open) is outside full scan, so it is left out
# of the counts below by name. A spare flop in use, or one found on a chain, is counted as any other.
proc tie_net { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi} } {
      return 1
    }
  }
  return 0
}
proc unused_spare { inst } {
  if { ![string match spare_* [$inst getName]] } {
    return 0
  }
  set data [$inst findITerm D]
  return [expr { $data == "NULL" || [$data getNet] == "NULL" || [tie_net [$data getNet]] }]
}
set spares 0
set used_spares 0
set functional {}
foreach inst $scan_cells {
  if { [unused_spare $inst] && ![dict exists $chained $inst] } {
    incr spares
  } else {
    lappend functional $inst
    if { [string match spare_* [$inst getName]] } {
      incr used_spares
    }
  }
}
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master findMTerm CLK] != "NULL" && [$master findMTerm Q] != "NULL" && ![is_scan_cell $inst] } {
    if { [unused_spare $inst] } {
      incr spares
    } else {
      incr plain
      if { [string match spare_* [$inst getName]] } {
        incr used_spares
      }
    }
  }
}
pass "$spares unused spare flops (D on a tie net or open) left out of the chain trace, by name, and\
  $used_spares spare flops in use counted as scan flops"

set unchained [lmap inst $functional {expr { [dict exists $chained $inst] ? [continue] : [$inst getName] }}]
if { [llength $unchained] == 0 } {
  pass "every one of [llength $functional] scan flops is in a chain"
} else {
  fail "[llength $unchained] of [llength $functional] scan flops are in no chain, such as\
    [join [lrange $unchained 0 4] {, }]"
}
if { $plain == 0 } {
  pass "no flop without scan"
} else {
  fail "$plain flops have no scan input"
}
set off_enable 0
foreach cell $functional {
  if { [source_port [[$cell findITerm SCE] getNet]] != [setting SCAN_ENABLE_PORT] } {
    incr off_enable
  }
}
if { $off_enable == 0 } {
  pass "every scan enable comes from [setting SCAN_ENABLE_PORT]"
} else {
  fail "$off_enable scan enables do not come from [setting SCAN_ENABLE_PORT]"
}

# Routing layers: signals up to Metal5, supplies on Metal1, Metal5 and
# TopMetal1 only, nothing at all on TopMetal2
set tech [ord::get_db_tech]
set top_signal [[$tech findLayer [setting MAX_ROUTING_LAYER]] getRoutingLevel]
set supply_layers {Metal1 Metal5 TopMetal1}
set drawn [dict create]
set decoder [odb::new_dbWireDecoder]
foreach net [$block getNets] {
  set supply [expr { [$net getSigType] in {POWER GROUND} }]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox isVia] } {
        continue
      }
      set layer [[$sbox getTechLayer] getName]
      dict incr drawn $layer
      if { $supply && [lsearch -exact $supply_layers $layer] < 0 } {
        fail "supply [$net getName] has a strap on $layer"
      }
      if { !$supply && [[$sbox getTechLayer] getRoutingLevel] > $top_signal } {
        fail "signal [$net getName] has a special wire on $layer"
      }
    }
  }
  set wire [$net getWire]
  if { $wire == "NULL" } {
    continue
  }
  # Decoder codes: 0 to 5 are path segments and points, 6 and 7 vias, 12 the end.
  $decoder begin $wire
  set highest 0
  while { [set code [$decoder next]] != 12 } {
    if { $code <= 5 } {
      set layer [$decoder getLayer]
    } elseif { $code == 6 } {
      set layer [[$decoder getVia] getTopLayer]
    } elseif { $code == 7 } {
      set layer [[$decoder getTechVia] getTopLayer]
    } else {
      continue
    }
    dict incr drawn [$layer getName]
    set highest [expr { max($highest, [$layer getRoutingLevel]) }]
  }
  if { $highest > $top_signal } {
    fail "signal [$net getName] is routed above [setting MAX_ROUTING_LAYER]"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      dict incr drawn [$layer getName]
      set supply [expr { [[$bterm getNet] getSigType] in {POWER GROUND} }]
      if { !$supply && [$layer getRoutingLevel] > $top_signal } {
        fail "port [$bterm getName] has a pin on [$layer getName]"
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  dict incr drawn [[[$obstruction getBBox] getTechLayer] getName]
}
if { [dict exists $drawn TopMetal2] } {
  fail "[dict get $drawn TopMetal2] shapes on TopMetal2"
} else {
  pass "nothing on TopMetal2 (shapes by layer: $drawn)"
}

if { $failures != {} } {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: all passed"
