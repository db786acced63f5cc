# After the clock tree: SRAM clocks, the constraints again, timing repair

set block [ord::get_db_block]

proc is_buffer { inst } {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  return [expr { $cell != "" && [get_property $cell is_buffer] }]
}

proc distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

proc location { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Flops that take an SRAM's read data, through buffers if repair put any in
proc capture_flops { sram } {
  set flops {}
  set nets {}
  foreach iterm [$sram getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      lappend nets [$iterm getNet]
    }
  }
  while { $nets != {} } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [$net getITerms] {
      if { ![$load isInputSignal] } {
        continue
      }
      set inst [$load getInst]
      if { [$inst findITerm CLK] != "NULL" && [[$load getMTerm] getName] == "D" } {
        lappend flops $inst
      } elseif { [is_buffer $inst] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $flops
}

# Nets of the tree below a clock gate's output, with their drivers
proc tree_nets { root } {
  set found {}
  set nets [list $root]
  while { $nets != {} } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend found $net
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if { [$load isInputSignal] && [is_buffer $inst] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc loads { net } {
  return [llength [lmap iterm [$net getITerms] {expr { [$iterm isInputSignal] ? $iterm : [continue] }}]]
}

proc arrival { iterm } {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

# SRAM clocks
# Both clock pins of each SRAM join the nearest net of the tree that has room under the fanout limit
# and whose driver switches within a window ahead of the SRAM's earliest capture flop. The SRAM is
# then clocked ahead of the flops that take its data, which gives the read path the lead, and the
# hold checks at its inputs gain it too. The clock gate's own net, at the root of its tree, is the
# earliest candidate. The new wire and load delay the pins past their driver, so
# the lead is measured again with the pins on the tree, and an SRAM that falls short of the window's
# near end moves to an earlier net by its shortfall.
estimate_parasitics -placement
set fanout_limit $::env(CTS_CLUSTER_SIZE)
lassign $::env(CTS_SRAM_CLOCK_LEAD) least_lead most_lead
set candidates {}
foreach entry $::sram_clock_pins {
  set gated_net [lindex $entry 1]
  foreach net [tree_nets $gated_net] {
    set driver [[$net getFirstOutput] getInst]
    if { [lsearch -exact $candidates $net] < 0 && ([is_buffer $driver] || [$driver findITerm GCLK] != "NULL") } {
      lappend candidates $net
    }
  }
}
set room [dict create]
set times [dict create]
foreach net $candidates {
  dict set room $net [expr { $fanout_limit - [loads $net] }]
  dict set times $net [arrival [$net getFirstOutput]]
}

set sram_pins [dict create]
foreach entry $::sram_clock_pins {
  dict lappend sram_pins [[lindex $entry 0] getInst] [lindex $entry 0]
}

proc earliest_capture { sram } {
  set flops [capture_flops $sram]
  if { $flops == {} } {
    utl::error FLW 43 "[$sram getName] has no capture flops."
  }
  return [tcl::mathfunc::min {*}[lmap flop $flops {arrival [$flop findITerm CLK]}]]
}

# Nearest net with room whose driver switches between two times
proc nearest_net { pins earliest latest } {
  upvar candidates candidates room room times times
  set pin [location [lindex $pins 0]]
  set best ""
  foreach net $candidates {
    set time [dict get $times $net]
    if { [dict get $room $net] < 1 || $time > $latest || $time < $earliest } {
      continue
    }
    set reach [distance [location [$net getFirstOutput]] $pin]
    if { $best == "" || $reach < $best_reach } {
      set best $net
      set best_reach $reach
    }
  }
  return $best
}

# Each SRAM gets a clock buffer of its own beside the driver of its net, so that the early net carries
# one small load and the buffer drives the long wire to the SRAM's pins.
proc hang_sram { sram pins net } {
  upvar room room buffers buffers
  set block [ord::get_db_block]
  if { ![dict exists $buffers $sram] } {
    set index [dict size $buffers]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_SRAM_CLOCK_BUFFER)] sram_clock_$index]
    set output [odb::dbNet_create $block sram_clock_${index}_net]
    $output setSigType CLOCK
    [$buffer findITerm X] connect $output
    foreach iterm $pins {
      $iterm connect $output
    }
    dict set buffers $sram $buffer
  }
  set buffer [dict get $buffers $sram]
  set input [$buffer findITerm A]
  if { [$input getNet] ne "NULL" } {
    dict incr room [$input getNet] 1
    $input disconnect
  }
  $input connect $net
  dict incr room $net -1
  set driver [location [$net getFirstOutput]]
  $buffer setLocation [expr { round([lindex $driver 0]) }] [expr { round([lindex $driver 1]) }]
  $buffer setPlacementStatus PLACED
  utl::info FLW 44 [format "%s clock buffer on %s, %.0f um from the SRAM's clock pins." [$sram getName] \
    [$net getName] [expr { [distance $driver [location [lindex $pins 0]]] / 1000.0 }]]
}

# Where no net with room switches within the window, the latest one with room ahead of it is taken. The
# SRAM then gets more lead than the window allows, which its input paths pay for out of their setup slack
# (about 5 ns at 120 MHz, 2 ns at 140 MHz: specification, section SRAM read and clock lead), and sign-off
# times them. The tree built from the RTL of release 1.2 left no room within the window for one SRAM.
proc earlier_net { sram pins latest } {
  upvar candidates candidates room room times times
  set pin [location [lindex $pins 0]]
  set best ""
  foreach net $candidates {
    set time [dict get $times $net]
    if { [dict get $room $net] < 1 || $time > $latest } {
      continue
    }
    if { $best == "" || $time > $best_time
         || ($time == $best_time && [distance [location [$net getFirstOutput]] $pin] < $best_reach) } {
      set best $net
      set best_time $time
      set best_reach [distance [location [$net getFirstOutput]] $pin]
    }
  }
  if { $best != "" } {
    utl::warn FLW 51 [format "No clock net with room within the lead window for %s: it takes %s, whose driver switches at %.3f ns." \
      [$sram getName] [$best getName] $best_time]
  }
  return $best
}

set hung [dict create]
set buffers [dict create]
dict for { sram pins } $sram_pins {
  set earliest [earliest_capture $sram]
  set net [nearest_net $pins [expr { $earliest - $most_lead }] [expr { $earliest - $least_lead }]]
  if { $net == "" } {
    set net [earlier_net $sram $pins [expr { $earliest - $most_lead }]]
  }
  if { $net == "" } {
    utl::error FLW 47 "No clock net with room for [$sram getName]."
  }
  hang_sram $sram $pins $net
  dict set hung $sram $net
}

for { set round 1 } { $round <= 4 } { incr round } {
  estimate_parasitics -placement
  set short 0
  dict for { sram pins } $sram_pins {
    set earliest [earliest_capture $sram]
    set latest_pin [tcl::mathfunc::max {*}[lmap iterm $pins {arrival $iterm}]]
    set shortfall [expr { $least_lead - ($earliest - $latest_pin) }]
    if { $shortfall <= 0 } {
      continue
    }
    incr short
    set old [dict get $hung $sram]
    set net [nearest_net $pins [expr { $earliest - $most_lead - $shortfall }] \
      [expr { [dict get $times $old] - $shortfall }]]
    if { $net == "" } {
      set net [earlier_net $sram $pins [expr { $earliest - $most_lead - $shortfall }]]
    }
    if { $net == "" } {
      set timed [lmap candidate $candidates {list [dict get $times $candidate] $candidate}]
      foreach pair [lrange [lsort -real -index 0 $timed] 0 7] {
        lassign $pair time candidate
        utl::report [format "  %-32s driver at %.3f ns, room %d" [$candidate getName] $time [dict get $room $candidate]]
      }
      utl::error FLW 48 [format "No clock net with room for %s, %.3f ns short of its lead." [$sram getName] $shortfall]
    }
    utl::info FLW 49 [format "%s is %.3f ns short of its lead on %s: clocked at %.3f ns, capture from %.3f ns." \
      [$sram getName] $shortfall [$old getName] $latest_pin $earliest]
    hang_sram $sram $pins $net
    dict set hung $sram $net
  }
  if { $short == 0 } {
    break
  }
}
if { $short > 0 } {
  utl::error FLW 50 "$short SRAMs are still short of their clock lead after four rounds."
}

# Mean clock arrival at a clock's registers, late (max, the slow corner) or early (min, the fast one)
proc mean_arrival { clock { delay max } } {
  set sum 0.0
  set pins [all_registers -clock [get_clocks $clock] -clock_pins]
  foreach pin $pins {
    set sum [expr { $sum + [get_property $pin arrival_${delay}_rise] }]
  }
  return [expr { $sum / max(1, [llength $pins]) }]
}

# axi_clk meets core_clk in phase at the pins, and registers pass data
# between them, so its small tree gets the big one's insertion delay: buffers
# of the tree's own kind go in at its root, by the port, one at a time.
# The chain at the root is buffers alone, and speeds up more from the slow
# corner to the fast one than the core_clk tree, which is more wire, so the
# chain is sized for the smaller of the two corners' offsets.
set port [$block findBTerm $::env(CTS_BALANCED_CLOCK_PORT)]
set kinds [dict create]
foreach pin [all_registers -clock [get_clocks $::env(CTS_BALANCED_CLOCK_PORT)] -clock_pins] {
  set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  if { $driver != "NULL" && [is_buffer [$driver getInst]] } {
    dict incr kinds [[[$driver getInst] getMaster] getName]
  }
}
set tree_buffer [lindex [lsort -stride 2 -index 1 -integer -decreasing $kinds] 0]
set pin_box [$port getBBox]
set core_late [mean_arrival $::env(CTS_CORE_CLOCK_PORT) max]
set core_early [mean_arrival $::env(CTS_CORE_CLOCK_PORT) min]

proc balance_offsets { } {
  upvar core_late core_late core_early core_early
  estimate_parasitics -placement
  set late [expr { [mean_arrival $::env(CTS_BALANCED_CLOCK_PORT) max] - $core_late }]
  set early [expr { [mean_arrival $::env(CTS_BALANCED_CLOCK_PORT) min] - $core_early }]
  return [list [expr { max(abs($late), abs($early)) }] $late $early]
}

set offsets [balance_offsets]
set chain {}
while { [llength $chain] < 20 } {
  set name "$::env(CTS_BALANCED_CLOCK_PORT)_balance_[llength $chain]"
  insert_buffer -net [[$port getNet] getName] -buffer_cell $tree_buffer \
    -location [list [expr { [$pin_box xMin] / 1000.0 }] [expr { [[$block getCoreArea] yMin] / 1000.0 + 5 }]] \
    -buffer_name $name -net_name ${name}_net
  set buffer [[lindex [[$port getNet] getITerms] 0] getInst]
  set after [balance_offsets]
  if { [lindex $after 0] < [lindex $offsets 0] } {
    lappend chain $buffer
    set offsets $after
    continue
  }

  # The buffer overshot, and comes out again.
  set output [[$buffer findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if { [$iterm getInst] ne $buffer } {
      $iterm disconnect
      $iterm connect [$port getNet]
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  break
}

# Trim: a buffer of the chain adds about 0.09 ns at the slow corner, so each one in turn takes the size
# that leaves the smallest offset, where that gains more than 2 ps.
foreach buffer [lreverse $chain] {
  set best [[$buffer getMaster] getName]
  foreach size $::env(CTS_BALANCE_SIZES) {
    replace_cell [$buffer getName] $size
    set after [balance_offsets]
    if { [lindex $after 0] < [lindex $offsets 0] - 0.002 } {
      set best $size
      set offsets $after
    }
  }
  replace_cell [$buffer getName] $best
}
set offsets [balance_offsets]
utl::info FLW 45 [format "%s: %d buffers at the root, %.3f ns late at the slow corner and %.3f ns at the fast one." \
  $::env(CTS_BALANCED_CLOCK_PORT) [llength $chain] [lindex $offsets 1] [lindex $offsets 2]]
detailed_placement

# Constraints again, now that the tree is built, so that the port budgets
# count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
estimate_parasitics -placement

# Clock arrival at each SRAM against its capture flops
foreach entry $::sram_clock_pins {
  set iterm [lindex $entry 0]
  set sram [$iterm getInst]
  set sram_arrival [get_property [get_pins "[$sram getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
  set flop_arrivals [lmap flop [capture_flops $sram] {get_property [get_pins "[$flop getName]/CLK"] arrival_max_rise}]
  utl::info FLW 46 [format "%s/%s clocked at %.3f ns, its %d capture flops at %.3f to %.3f ns." \
    [$sram getName] [[$iterm getMTerm] getName] $sram_arrival [llength $flop_arrivals] \
    [tcl::mathfunc::min {*}$flop_arrivals] [tcl::mathfunc::max {*}$flop_arrivals]]
}
report_clock_skew
report_worst_slack -max
report_worst_slack -min
