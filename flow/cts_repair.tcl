# After the clock tree: SRAM clocks, the constraints again, timing repair

set block [ord::get_db_block]

proc is_buffer { inst } {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  return [expr { $cell != "" && [get_property $cell is_buffer] }]
}

# Flops that take an SRAM's read data, through buffers if repair put any in, and through up to
# SRAM_CAPTURE_LOGIC levels of other gates (flow/sram_clock.tcl)
proc capture_flops { sram } {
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
      set through [expr { [is_buffer $inst] ? $depth : $depth + 1 }]
      if { $through > $levels || [$inst findITerm CLK] != "NULL" || [[$inst getMaster] isBlock] } {
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend nets [list [$output getNet] $through]
        }
      }
    }
  }
  return $flops
}

# SRAM clocks: a branch of their own from the tree level that puts them within their lead window
# (flow/sram_clock.tcl)
source $::env(CTS_SRAM_CLOCK_TCL)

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

# The repair resizes and moves registers of both clocks (about 2,000 cells resized at 120 MHz), which moved
# the two clocks' mean arrivals by up to 0.015 ns and left the 120 MHz layout from the RTL 0.063 ns apart on
# this estimate: the chain is balanced again here (flow/axi_balance.tcl), with the cells that the ECO takes.
source $::env(AXI_BALANCE_TCL)
axi_balance::trim "after timing repair" $::env(ECO_BALANCE_CELLS) 2 {estimate_parasitics -placement}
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
