# The axi_clk root chain against core_clk's mean insertion delay, for the clock tree stage (flow/cts_repair.tcl,
# after timing repair, on the placement's estimate) and the ECO on the routed layout (flow/eco.tcl, on the
# extracted parasitics).
#
# axi_clk meets core_clk in phase at the pins, and every transfer between them is timed with only the hold
# uncertainty (0.05 ns) for an offset between the two trees, so the mean arrival of axi_clk's registers is
# held to core_clk's at both corners. The chain of buffers at the port is that clock's own delay.

namespace eval axi_balance {}

# Mean clock arrival at a clock's registers, late (max, the slow corner) or early (min, the fast one)
proc axi_balance::mean_arrival { clock delay } {
  set pins [all_registers -clock [get_clocks $clock] -clock_pins]
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [get_property $pin arrival_${delay}_rise] }]
  }
  return [expr { $sum / max(1, [llength $pins]) }]
}

# {larger offset, slow corner's, fast corner's}, axi_clk minus core_clk; refresh is run first (the wire estimate
# at placement, nothing on extracted parasitics)
proc axi_balance::offsets { refresh } {
  if { $refresh ne "" } {
    eval $refresh
  }
  set late [expr { [mean_arrival $::env(CTS_BALANCED_CLOCK_PORT) max] - [mean_arrival $::env(CTS_CORE_CLOCK_PORT) max] }]
  set early [expr { [mean_arrival $::env(CTS_BALANCED_CLOCK_PORT) min] - [mean_arrival $::env(CTS_CORE_CLOCK_PORT) min] }]
  return [list [expr { max(abs($late), abs($early)) }] $late $early]
}

proc axi_balance::is_buffer { inst } {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  return [expr { $cell ne "" && [get_property $cell is_buffer] }]
}

# The chain: buffers from the port on, each the only load of the net before it
proc axi_balance::chain { } {
  set block [ord::get_db_block]
  set chain {}
  set net [[$block findBTerm $::env(CTS_BALANCED_CLOCK_PORT)] getNet]
  while { 1 } {
    set loads [lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
    if { [llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]] } {
      break
    }
    set buffer [[lindex $loads 0] getInst]
    lappend chain $buffer
    set net [[$buffer findITerm X] getNet]
  }
  return $chain
}

proc axi_balance::buffer_delays { buffer } {
  set in [get_pins [$buffer getName]/A]
  set out [get_pins [$buffer getName]/X]
  return [list [expr { [get_property $out arrival_max_rise] - [get_property $in arrival_max_rise] }] \
    [expr { [get_property $out arrival_min_rise] - [get_property $in arrival_min_rise] }]]
}

# Balance the chain again: where both corners' offsets lie on one side, the chain's first buffer, by the port,
# goes out, or one more of its kind comes in there, as long as the larger offset, predicted from that buffer's own
# delay at each corner, shrinks by over 2 ps: a buffer moves the chain by about 0.1 ns at the slow corner, and
# sizing can lengthen the chain by a delay cell but shortens it by little, since its buffers are the fast ones
# already. Then each cell of the chain in turn, passes times over, takes the cell of cells that leaves the
# smallest larger offset, where that gains over 2 ps. Returns the nets whose connections changed; the cells that
# changed are found by the caller.
proc axi_balance::trim { stage cells passes refresh } {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $::env(CTS_BALANCED_CLOCK_PORT)] getNet]
  set chain [chain]
  set offsets [offsets $refresh]
  utl::info FLW 62 [format "%s %s: %d buffers at the root, %.3f ns late at the slow corner and %.3f ns at the fast one." \
    $::env(CTS_BALANCED_CLOCK_PORT) $stage [llength $chain] [lindex $offsets 1] [lindex $offsets 2]]
  set changed_nets {}
  while { [llength $chain] > 1 && [llength $chain] < 20 } {
    lassign $offsets worst late early
    set first [lindex $chain 0]
    lassign [buffer_delays $first] step_late step_early
    if { $late > 0 && $early > 0 } {
      set sign -1
    } elseif { $late < 0 && $early < 0 } {
      set sign 1
    } else {
      break
    }
    set predicted [expr { max(abs($late + $sign * $step_late), abs($early + $sign * $step_early)) }]
    if { $predicted >= $worst - 0.002 } {
      break
    }
    if { $sign < 0 } {
      set output [[$first findITerm X] getNet]
      utl::info FLW 63 [format "%s: %s (%s) leaves the chain, predicted offsets %.3f and %.3f ns." \
        $::env(CTS_BALANCED_CLOCK_PORT) [$first getName] [[$first getMaster] getName] \
        [expr { $late - $step_late }] [expr { $early - $step_early }]]
      foreach iterm [$output getITerms] {
        if { [$iterm getInst] ne $first } {
          $iterm disconnect
          $iterm connect $port_net
        }
      }
      odb::dbInst_destroy $first
      odb::dbNet_destroy $output
      set chain [lrange $chain 1 end]
    } else {
      set name "$::env(CTS_BALANCED_CLOCK_PORT)_trim_[llength $chain]"
      set location [$first getLocation]
      insert_buffer -net [$port_net getName] -buffer_cell [[$first getMaster] getName] \
        -location [list [expr { [lindex $location 0] / 1000.0 }] [expr { [lindex $location 1] / 1000.0 }]] \
        -buffer_name $name -net_name ${name}_net
      set added [[lindex [lmap iterm [$port_net getITerms] \
        { expr { [$iterm isInputSignal] ? $iterm : [continue] } }] 0] getInst]
      utl::info FLW 63 [format "%s: %s (%s) joins the chain, predicted offsets %.3f and %.3f ns." \
        $::env(CTS_BALANCED_CLOCK_PORT) [$added getName] [[$added getMaster] getName] \
        [expr { $late + $step_late }] [expr { $early + $step_early }]]
      set chain [linsert $chain 0 $added]
    }
    set changed_nets [list [$port_net getName]]
    set offsets [offsets $refresh]
  }
  for { set pass 0 } { $pass < $passes } { incr pass } {
    foreach buffer [lreverse $chain] {
      set best [[$buffer getMaster] getName]
      foreach size $cells {
        replace_cell [$buffer getName] $size
        set after [offsets $refresh]
        if { [lindex $after 0] < [lindex $offsets 0] - 0.002 } {
          set best $size
          set offsets $after
        }
      }
      replace_cell [$buffer getName] $best
    }
  }
  set offsets [offsets $refresh]
  utl::info FLW 62 [format "%s %s, balanced: %.3f ns late at the slow corner and %.3f ns at the fast one." \
    $::env(CTS_BALANCED_CLOCK_PORT) $stage [lindex $offsets 1] [lindex $offsets 2]]
  return $changed_nets
}
