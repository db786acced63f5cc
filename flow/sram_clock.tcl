# SRAM clock branch, after the clock tree is built (sourced by flow/cts_repair.tcl)
#
# The SRAMs' clock pins were taken off the gated clock before the tree (flow/cts_setup.tcl), so that the tree
# builder balances the registers alone. Here the pins get a branch of their own, designed for their lead over
# the flops that capture their read data (specification, section SRAM clock branch):
#
#   a net of the chosen tree level -> tap buffer, beside that net's driver
#     -> branch net -> one buffer by each SRAM's clock pins (delay cells in front of it where needed)
#     -> that SRAM's A_CLK and B_CLK, on a net of their own
#
# The lead of an SRAM is the slow-corner clock arrival at its earliest capture flop minus the latest arrival at
# its clock pins, on the placement's wire estimate. The script finds the SRAMs (blocks with open clock pins),
# their capture flops (through buffers and inverters from the read data pins), the clock gate whose tree has the most sinks,
# and that tree's levels, and prints them. Each level, from the leaves up, is tried with the branch on its net
# with room under the fanout limit, carrying the clock uninverted, nearest to the centre of the SRAM clock pins;
# the latest level that gives every SRAM at least the window's near end (CTS_SRAM_CLOCK_LEAD) is taken. Where no
# level reaches it, a buffer goes between the gate and its tree, which clocks every register later by its delay
# while the gate's own net keeps its time, and the levels are tried again, up to CTS_SRAM_CLOCK_ROOT_STAGES
# times, each with a buffer of the same kind in front of the free clock's registers, which keeps them in place
# against the gated ones. Where an SRAM then leads by more than the far end, delay cells go in front of its
# buffer, each time the one that brings its lead nearest to the window's middle. The script stops with an error when no level reaches the near end, when delay
# cells cannot bring a lead within the far end, or when legalisation takes a lead outside the window.
#
# Settings: CTS_SRAM_CLOCK_LEAD (near and far end, ns), CTS_SRAM_CLOCK_BUFFER, CTS_SRAM_CLOCK_DELAY_CELLS,
# CTS_SRAM_CLOCK_PIN_OFFSET (um beyond the SRAM's edge), CTS_SRAM_CLOCK_ROOT_STAGES, CTS_SRAM_CLOCK_FREE_SIZES,
# CTS_CORE_CLOCK_PORT, CTS_CLUSTER_SIZE (the fanout limit of a tree net).

namespace eval sram_clock {
  variable block [ord::get_db_block]
  variable inverted [dict create]
  variable created_insts {}
  variable created_nets {}
}

proc sram_clock::um { dbu } {
  return [expr { $dbu / double([[ord::get_db_tech] getDbUnitsPerMicron]) }]
}

proc sram_clock::dbu { um } {
  return [expr { round($um * [[ord::get_db_tech] getDbUnitsPerMicron]) }]
}

proc sram_clock::is_buffer { inst } {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  return [expr { $cell != "" && [get_property $cell is_buffer] }]
}

proc sram_clock::is_inverter { inst } {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  return [expr { $cell != "" && [get_property $cell is_inverter] }]
}

proc sram_clock::centre { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc sram_clock::distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

proc sram_clock::pin_arrival { iterm } {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set arrival [get_property $pin arrival_max_rise]
  if { ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
    utl::error FLW 60 "No clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]."
  }
  return $arrival
}

proc sram_clock::loads { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr count
    }
  }
  return $count
}

# SRAMs whose clock pins are open: every block instance with a *_CLK pin other than the BIST clocks
proc sram_clock::find_srams { } {
  variable block
  set srams {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if { [string match *_CLK $name] && ![string match *_BIST_CLK $name] } {
        if { [$iterm getNet] != "NULL" } {
          utl::error FLW 61 "[$inst getName]/$name is on [[$iterm getNet] getName], not open as the tree left it."
        }
        lappend pins $iterm
      }
    }
    if { $pins != {} } {
      lappend srams [list $inst $pins]
    }
  }
  if { $srams == {} } {
    utl::error FLW 62 "No SRAM with open clock pins."
  }
  return [lsort -index 0 -command sram_clock::by_name $srams]
}

proc sram_clock::by_name { a b } {
  return [string compare [$a getName] [$b getName]]
}

# Flops that take an SRAM's read data, through buffers and inverters if repair put any in, and through up to
# SRAM_CAPTURE_LOGIC levels of other gates where the read data pass a select on their way (the single-port
# derivative's capture flops take either the read data or the holding register)
proc sram_clock::capture_flops { sram } {
  set levels [expr { [info exists ::env(SRAM_CAPTURE_LOGIC)] ? $::env(SRAM_CAPTURE_LOGIC) : 0 }]
  set flops {}
  set nets {}
  foreach iterm [$sram getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      lappend nets [list [$iterm getNet] 0]
    }
  }
  set seen [dict create]
  while { $nets != {} } {
    lassign [lindex $nets 0] net depth
    set nets [lrange $nets 1 end]
    foreach load [$net getITerms] {
      if { ![$load isInputSignal] } {
        continue
      }
      set inst [$load getInst]
      if { [$inst findITerm CLK] != "NULL" && [[$load getMTerm] getName] == "D" } {
        if { ![dict exists $seen $inst] } {
          dict set seen $inst 1
          lappend flops $inst
        }
        continue
      }
      set through [expr { [is_buffer $inst] || [is_inverter $inst] ? $depth : $depth + 1 }]
      if { $through > $levels || [$inst findITerm CLK] != "NULL" || [$inst getMaster] eq "NULL" || [[$inst getMaster] isBlock] } {
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend nets [list [$output getNet] $through]
        }
      }
    }
  }
  if { $flops == {} } {
    utl::error FLW 63 "[$sram getName] has no capture flops."
  }
  return $flops
}

proc sram_clock::earliest_capture { sram } {
  return [tcl::mathfunc::min {*}[lmap flop [capture_flops $sram] {pin_arrival [$flop findITerm CLK]}]]
}

# The clock gate whose tree has the most sinks: the core gate, whose net the SRAMs' clock pins were on
proc sram_clock::core_gate { } {
  variable block
  set best ""
  set most 0
  foreach inst [$block getInsts] {
    set output [$inst findITerm GCLK]
    if { $output == "NULL" || [$output getNet] == "NULL" } {
      continue
    }
    set sinks [llength [tree_sinks [$output getNet]]]
    if { $sinks > $most } {
      set best $inst
      set most $sinks
    }
  }
  if { $best == "" } {
    utl::error FLW 64 "No clock gate drives a tree."
  }
  return $best
}

proc sram_clock::tree_sinks { root } {
  set sinks {}
  foreach level [tree_levels $root] {
    foreach net $level {
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] && ![is_buffer [$iterm getInst]] && ![is_inverter [$iterm getInst]] } {
          lappend sinks $iterm
        }
      }
    }
  }
  return $sinks
}

# Nets of the tree by level: the gate's own net is level 0, the nets that its buffers or inverters drive level
# 1, and so on. The namespace's inverted dict marks the nets that carry the gate's clock inverted.
proc sram_clock::tree_levels { root } {
  variable inverted
  set levels {}
  set nets [list $root]
  dict set inverted $root 0
  while { $nets != {} } {
    lappend levels $nets
    set next {}
    foreach net $nets {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if { ![$load isInputSignal] } {
          continue
        }
        set flip [is_inverter $inst]
        if { $flip || [is_buffer $inst] } {
          foreach output [$inst getITerms] {
            if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
              lappend next [$output getNet]
              dict set inverted [$output getNet] [expr { [dict get $inverted $net] ^ $flip }]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $levels
}

# A new cell, centred on a point given in um, and a new clock net
proc sram_clock::new_cell { name master_name point } {
  variable block
  variable created_insts
  set master [[ord::get_db] findMaster $master_name]
  if { $master == "NULL" } {
    utl::error FLW 65 "No cell $master_name."
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr { [lindex $point 0] - [$master getWidth] / 2 }] \
    [expr { [lindex $point 1] - [$master getHeight] / 2 }]
  $inst setPlacementStatus PLACED
  lappend created_insts $inst
  return $inst
}

proc sram_clock::new_net { name } {
  variable block
  variable created_nets
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  lappend created_nets $net
  return $net
}

proc sram_clock::input { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return $iterm
    }
  }
}

proc sram_clock::output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
}

# Takes the branch off again, so that another level can be tried
proc sram_clock::remove_branch { } {
  variable created_insts
  variable created_nets
  foreach inst $created_insts {
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] != "NULL" } {
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $inst
  }
  foreach net $created_nets {
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
  }
  set created_insts {}
  set created_nets {}
}

# Where a buffer by an SRAM's clock pins goes: beyond the edge that the pins lie on, by the offset
proc sram_clock::pin_point { sram pins } {
  set box [$sram getBBox]
  set xs [lmap iterm $pins {lindex [centre $iterm] 0}]
  set ys [lmap iterm $pins {lindex [centre $iterm] 1}]
  set x [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 }]
  set y [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 }]
  set offset [dbu $::env(CTS_SRAM_CLOCK_PIN_OFFSET)]
  set edges [list \
    [list [expr { abs($y - [$box yMin]) }] $x [expr { [$box yMin] - $offset }]] \
    [list [expr { abs($y - [$box yMax]) }] $x [expr { [$box yMax] + $offset }]] \
    [list [expr { abs($x - [$box xMin]) }] [expr { [$box xMin] - $offset }] $y] \
    [list [expr { abs($x - [$box xMax]) }] [expr { [$box xMax] + $offset }] $y]]
  return [lrange [lindex [lsort -real -index 0 $edges] 0] 1 2]
}

# The branch from one tree net: a tap beside the net's driver, and a buffer by each SRAM's clock pins
proc sram_clock::build_branch { net srams } {
  variable sram_buffers
  set buffer $::env(CTS_SRAM_CLOCK_BUFFER)
  set tap [new_cell sram_clock_tap $buffer [centre [$net getFirstOutput]]]
  [input $tap] connect $net
  set branch [new_net sram_clock_branch]
  [output $tap] connect $branch
  set sram_buffers [dict create]
  set index 0
  foreach entry $srams {
    lassign $entry sram pins
    set cell [new_cell sram_clock_$index $buffer [pin_point $sram $pins]]
    [input $cell] connect $branch
    set pin_net [new_net sram_clock_${index}_net]
    [output $cell] connect $pin_net
    foreach iterm $pins {
      $iterm connect $pin_net
    }
    dict set sram_buffers $sram $cell
    incr index
  }
}

# Mean slow-corner clock arrival of the core clock's registers below the gate and of those off it (the free
# clock), with the SRAMs left out
proc sram_clock::group_means { gate } {
  variable block
  set gated [dict create]
  foreach nets [tree_levels [[$gate findITerm GCLK] getNet]] {
    foreach net $nets {
      dict set gated [$net getName] 1
    }
  }
  set sums {0.0 0.0}
  set counts {0 0}
  foreach pin [all_registers -clock [get_clocks $::env(CTS_CORE_CLOCK_PORT)] -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" || [[[$iterm getInst] getMaster] isBlock] } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if { ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
      continue
    }
    set side [expr { [dict exists $gated [[$iterm getNet] getName]] ? 0 : 1 }]
    lset sums $side [expr { [lindex $sums $side] + $arrival }]
    lset counts $side [expr { [lindex $counts $side] + 1 }]
  }
  return [list [expr { [lindex $sums 0] / max(1, [lindex $counts 0]) }] \
    [expr { [lindex $sums 1] / max(1, [lindex $counts 1]) }] [lindex $counts 0] [lindex $counts 1]]
}

# Buffers in front of the free clock's registers: on each net of the way from the clock port to the gate, the
# loads that do not lead to the gate get a buffer, sized so that the mean arrival of the free clock's registers
# stands as far from the gated ones' as WANTED (ns). A buffer that leaves them farther from it than they were
# comes out again. Returns the buffers that stay.
proc sram_clock::compensate_free { gate name wanted } {
  estimate_parasitics -placement
  lassign [group_means $gate] gated free_mean
  set miss_before [expr { abs($free_mean - $gated - $wanted) }]
  set free {}
  set on_way [$gate findITerm CLK]
  set count 0
  while { 1 } {
    set way_net [$on_way getNet]
    set others {}
    foreach iterm [$way_net getITerms] {
      if { [$iterm isInputSignal] && $iterm ne $on_way } {
        lappend others [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    set driver [$way_net getFirstOutput]
    if { $others != {} } {
      incr count
      set free_name ${name}_$count
      set at [expr { $driver == "NULL" ? [[$gate findITerm CLK] getBBox] : [[$driver getInst] getBBox] }]
      insert_buffer -load_pins $others -buffer_cell $::env(CTS_SRAM_CLOCK_BUFFER) \
        -location [list [um [$at xMin]] [um [$at yMin]]] -buffer_name $free_name -net_name ${free_name}_net
      # The new buffer drives the loads now
      set inst [[[[sta::sta_to_db_pin [lindex $others 0]] getNet] getFirstOutput] getInst]
      if { ![is_buffer $inst] } {
        utl::error FLW 72 "The free clock's buffer $free_name was not inserted."
      }
      lappend free [list $inst $way_net]
    }
    if { $driver == "NULL" } {
      break
    }
    set on_way [input [$driver getInst]]
  }

  # Sizes of the free clock's buffers, each in turn, for the offset of the two groups' means
  set kept {}
  foreach entry $free {
    lassign $entry inst way_net
    set best ""
    foreach size $::env(CTS_SRAM_CLOCK_FREE_SIZES) {
      replace_cell [$inst getName] $size
      estimate_parasitics -placement
      lassign [group_means $gate] gated free_mean
      set miss [expr { abs($free_mean - $gated - $wanted) }]
      if { $best == "" || $miss < $best_miss } {
        set best $size
        set best_miss $miss
      }
    }
    if { $best_miss >= $miss_before } {
      # No size brings the groups nearer: the loads go back on their net
      set output [[output $inst] getNet]
      foreach iterm [$output getITerms] {
        if { [$iterm getInst] ne $inst } {
          $iterm disconnect
          $iterm connect $way_net
        }
      }
      [input $inst] disconnect
      [output $inst] disconnect
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      continue
    }
    replace_cell [$inst getName] $best
    set miss_before $best_miss
    lappend kept $inst
  }
  return $kept
}

# A root stage: a buffer between the clock gate and its tree, at the gate, so that every register below the gate
# is clocked later by its delay while the gate's own net keeps its time, and buffers in front of the free
# clock's registers, so that they keep their place against the gated ones
proc sram_clock::add_root_stage { gate index } {
  estimate_parasitics -placement
  lassign [group_means $gate] gated_before free_before
  set net [[$gate findITerm GCLK] getNet]
  set name sram_clock_root_$index
  set box [$gate getBBox]
  insert_buffer -net [$net getName] -buffer_cell $::env(CTS_SRAM_CLOCK_BUFFER) \
    -location [list [um [$box xMin]] [um [$box yMin]]] -buffer_name $name -net_name ${name}_net
  # The new buffer drives the tree's old net, and the gate drives the new buffer
  set root [[$net getFirstOutput] getInst]
  if { ![is_buffer $root] || [[[$gate findITerm GCLK] getNet] getName] eq [$net getName] } {
    utl::error FLW 71 "The root stage $name was not inserted below [$gate getName]."
  }
  set free [compensate_free $gate sram_clock_free_$index [expr { $free_before - $gated_before }]]
  estimate_parasitics -placement
  lassign [group_means $gate] gated_after free_after gated_count free_count
  utl::report [format "  root stage %d: %s below %s, %s: %d gated registers %.3f to %.3f ns, %d on the free clock %.3f to %.3f ns" \
    $index [$root getName] [$gate getName] [join [lmap inst $free {list [$inst getName] [[$inst getMaster] getName]}] ", "] \
    $gated_count $gated_before $gated_after $free_count $free_before $free_after]
  return $root
}

# Clock arrival and slew at the input and output of each cell of the branch, slow corner
proc sram_clock::report_branch { } {
  variable created_insts
  foreach inst $created_insts {
    set name [$inst getName]
    set in [get_pins $name/[[[input $inst] getMTerm] getName]]
    set out [get_pins $name/[[[output $inst] getMTerm] getName]]
    utl::report [format "    %-24s %-22s at (%6.1f, %6.1f) um: in %.3f ns, out %.3f ns, slew %.3f ns, load %d pins" $name \
      [[$inst getMaster] getName] [um [lindex [$inst getLocation] 0]] [um [lindex [$inst getLocation] 1]] \
      [get_property $in arrival_max_rise] [get_property $out arrival_max_rise] [get_property $out slew_max_rise] \
      [loads [[output $inst] getNet]]]
  }
}

# Lead of each SRAM over its earliest capture flop, with the branch in place
proc sram_clock::leads { srams } {
  estimate_parasitics -placement
  set result [dict create]
  foreach entry $srams {
    lassign $entry sram pins
    set latest [tcl::mathfunc::max {*}[lmap iterm $pins {pin_arrival $iterm}]]
    dict set result $sram [list [expr { [earliest_capture $sram] - $latest }] $latest]
  }
  return $result
}

proc sram_clock::lead_range { leads } {
  set values [lmap { sram entry } $leads {lindex $entry 0}]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# A delay cell in front of an SRAM's buffer, at the buffer
proc sram_clock::add_delay { sram master_name } {
  variable sram_buffers
  variable delay_count
  set buffer [dict get $sram_buffers $sram]
  set in [input $buffer]
  set feed [$in getNet]
  $in disconnect
  incr delay_count
  set cell [new_cell sram_clock_delay_$delay_count $master_name [centre $in]]
  [input $cell] connect $feed
  set net [new_net sram_clock_delay_${delay_count}_net]
  [output $cell] connect $net
  $in connect $net
  return $cell
}

proc sram_clock::remove_delay { sram cell } {
  variable sram_buffers
  variable created_insts
  variable created_nets
  set buffer [dict get $sram_buffers $sram]
  set in [input $buffer]
  set net [$in getNet]
  set feed [[input $cell] getNet]
  $in disconnect
  [input $cell] disconnect
  [output $cell] disconnect
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $net
  set created_insts [lsearch -all -inline -exact -not $created_insts $cell]
  set created_nets [lsearch -all -inline -exact -not $created_nets $net]
  $in connect $feed
}

proc sram_clock::run { } {
  variable block
  variable delay_count 0
  variable inverted
  lassign $::env(CTS_SRAM_CLOCK_LEAD) least most
  set fanout_limit $::env(CTS_CLUSTER_SIZE)
  estimate_parasitics -placement

  set srams [find_srams]
  set all_pins {}
  utl::report "SRAM clock branch: lead window $least to $most ns at the slow corner"
  foreach entry $srams {
    lassign $entry sram pins
    lappend all_pins {*}$pins
    set flops [capture_flops $sram]
    set arrivals [lmap flop $flops {pin_arrival [$flop findITerm CLK]}]
    set mean [expr { [tcl::mathop::+ 0.0 {*}$arrivals] / [llength $arrivals] }]
    utl::report [format "  %s: pins %s, %d capture flops clocked at %.3f to %.3f ns (mean %.3f)" [$sram getName] \
      [join [lmap iterm $pins {[$iterm getMTerm] getName}] ","] [llength $flops] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
  }
  set pin_centre [list [expr { [tcl::mathop::+ 0 {*}[lmap iterm $all_pins {lindex [centre $iterm] 0}]] / [llength $all_pins] }] \
    [expr { [tcl::mathop::+ 0 {*}[lmap iterm $all_pins {lindex [centre $iterm] 1}]] / [llength $all_pins] }]]
  utl::report [format "  centre of the %3\$d clock pins at (%1\$.1f, %2\$.1f) um" [um [lindex $pin_centre 0]] [um [lindex $pin_centre 1]] \
    [llength $all_pins]]

  set gate [core_gate]
  lassign [group_means $gate] gated_start free_start
  set chosen ""
  set tried {}
  for { set stages 0 } { $stages <= $::env(CTS_SRAM_CLOCK_ROOT_STAGES) } { incr stages } {
    if { $stages > 0 } {
      utl::report "  no level reaches the near end: a root stage goes in, and every register is clocked later"
      add_root_stage $gate $stages
    }
    set levels [tree_levels [[$gate findITerm GCLK] getNet]]
    utl::report "  tree of [$gate getName], [llength $levels] levels:"
    set index 0
    foreach nets $levels {
      set times [lmap net $nets {pin_arrival [$net getFirstOutput]}]
      set room [llength [lmap net $nets {expr { [loads $net] < $fanout_limit && ![dict get $inverted $net] ? $net : [continue] }}]]
      utl::report [format "    level %d: %4d nets, %4d with room and the clock uninverted, drivers switch at %.3f to %.3f ns" \
        $index [llength $nets] $room [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
      incr index
    }

    # Each level with room, from the leaves up, with the branch on its net with room nearest to the SRAMs' pins
    for { set level [expr { [llength $levels] - 1 }] } { $level >= 0 } { incr level -1 } {
      set best ""
      foreach net [lindex $levels $level] {
        if { [loads $net] >= $fanout_limit || [dict get $inverted $net] } {
          continue
        }
        set reach [distance [centre [$net getFirstOutput]] $pin_centre]
        if { $best == "" || $reach < $best_reach } {
          set best $net
          set best_reach $reach
        }
      }
      if { $best == "" } {
        utl::report "  level $level: no net with room that carries the clock uninverted"
        continue
      }
      build_branch $best $srams
      set leads [leads $srams]
      lassign [lead_range $leads] low high
      utl::report [format "  level %d: %s, driver %.0f um from the centre of the pins: leads %.3f to %.3f ns" $level \
        [$best getName] [um $best_reach] $low $high]
      report_branch
      lappend tried [list $stages $level $low $high]
      if { $low >= $least } {
        set chosen $level
        break
      }
      remove_branch
    }
    if { $chosen != "" } {
      break
    }
  }
  if { $chosen == "" } {
    set best [lindex [lsort -real -decreasing -index 2 $tried] 0]
    utl::error FLW 66 [format "No level of the tree puts every SRAM clock pin %.3f ns ahead of its capture flops, with up to %d root stages: the best lead was %.3f ns, at level %d with %d root stages." \
      $least $::env(CTS_SRAM_CLOCK_ROOT_STAGES) [lindex $best 2] [lindex $best 1] [lindex $best 0]]
  }

  # Delay cells for the SRAMs that lead by more than the far end: each time the cell that brings the lead
  # nearest to the middle of the window without going under its near end
  set aim [expr { ($least + $most) / 2.0 }]
  set leads [leads $srams]
  foreach entry $srams {
    set sram [lindex $entry 0]
    set lead [lindex [dict get $leads $sram] 0]
    while { $lead > $most } {
      set best ""
      foreach cell $::env(CTS_SRAM_CLOCK_DELAY_CELLS) {
        set delay [add_delay $sram $cell]
        set after [lindex [dict get [leads $srams] $sram] 0]
        remove_delay $sram $delay
        if { $after >= $least && ($best == "" || abs($after - $aim) < abs($best_lead - $aim)) } {
          set best $cell
          set best_lead $after
        }
      }
      if { $best == "" } {
        utl::error FLW 67 [format "%s leads by %.3f ns, over %.3f, and every delay cell takes it under %.3f." \
          [$sram getName] $lead $most $least]
      }
      add_delay $sram $best
      set lead [lindex [dict get [leads $srams] $sram] 0]
      utl::report [format "  %s: %s in front of its buffer, lead %.3f ns" [$sram getName] $best $lead]
    }
  }

  # The tap's load on its net moves the registers below that net, gated ones only: where the two groups' mean
  # arrivals have drifted apart by more than CTS_SRAM_CLOCK_FREE_DRIFT (ns), the free clock's registers follow.
  lassign [group_means $gate] gated_now free_now
  set drift [expr { ($free_now - $gated_now) - ($free_start - $gated_start) }]
  if { abs($drift) > $::env(CTS_SRAM_CLOCK_FREE_DRIFT) } {
    set free [compensate_free $gate sram_clock_free_tap [expr { $free_start - $gated_start }]]
    lassign [group_means $gate] gated_after free_after
    utl::report [format "  the branch moved the gated registers %.3f ns against the free clock's: %s, now %.3f ns" \
      [expr { -$drift }] [expr { $free == {} ? "no buffer brings them nearer" : [join [lmap inst $free {list [$inst getName] [[$inst getMaster] getName]}] ", "] }] \
      [expr { ($gated_after - $free_after) - ($gated_start - $free_start) }]]
  }

  detailed_placement
  set leads [leads $srams]
  lassign [lead_range $leads] low high
  foreach entry $srams {
    set sram [lindex $entry 0]
    lassign [dict get $leads $sram] lead arrival
    utl::info FLW 68 [format "%s clock pins at %.3f ns, %.3f ns ahead of its earliest capture flop (window %.3f to %.3f)." \
      [$sram getName] $arrival $lead $least $most]
  }
  if { $low < $least || $high > $most } {
    utl::error FLW 69 [format "After legalisation the SRAM leads are %.3f to %.3f ns, outside %.3f to %.3f." $low $high $least $most]
  }
  utl::info FLW 70 "SRAM clock branch from level $chosen of [$gate getName]'s tree, with $stages root stages."
}

sram_clock::run
