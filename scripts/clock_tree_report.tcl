# The register tree of a clock tree stage's database, read for the SRAM clock lead (run through the flow's
# run target): TREE_DATABASE (a stage's database, such as the snapshot that the clock tree stage writes
# before its own hook with CTS_SNAPSHOTS=1), and the layout settings' CTS_SRAM_CLOCK_LEAD (near and far end of
# the lead window, ns) and CTS_CLUSTER_SIZE (the fanout limit)
#
# It prints the tree below the clock gate with the most sinks, level by level (nets, buffer and inverter
# drivers, loads, nets with room under the fanout limit, driver times), and for each SRAM its capture flops,
# the leaf nets that clock them and how full those are, and the tree nets whose drivers switch within the
# SRAM's lead window, by level, with how many of them have room and carry the clock uninverted. A net that an
# odd number of inverters drives carries the clock inverted, and its driver's rising arrival is that of the
# falling clock edge, half a period later. Times are slow-corner arrivals on the placement's wire estimate.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TREE_DATABASE).odb 4_cts.sdc
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]
lassign $::env(CTS_SRAM_CLOCK_LEAD) least most
set limit $::env(CTS_CLUSTER_SIZE)

proc lib_cell { inst } {
  return [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
}

proc kind { inst } {
  set cell [lib_cell $inst]
  if { $cell eq "" } {
    return other
  }
  if { [get_property $cell is_buffer] } {
    return buffer
  }
  if { [get_property $cell is_inverter] } {
    return inverter
  }
  return other
}

proc time_at { iterm } {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

proc loads { net } {
  return [llength [lmap iterm [$net getITerms] {expr { [$iterm isInputSignal] ? $iterm : [continue] }}]]
}

# Tree nets below a gate, by level, with each net's inversion from the gate
proc levels_of { root } {
  global inverted
  set levels {}
  set nets [list $root]
  dict set inverted $root 0
  while { $nets != {} } {
    lappend levels $nets
    set next {}
    foreach net $nets {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        set kind [kind $inst]
        if { ![$load isInputSignal] || $kind eq "other" } {
          continue
        }
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend next [$output getNet]
            dict set inverted [$output getNet] [expr { [dict get $inverted $net] ^ ($kind eq "inverter") }]
          }
        }
      }
    }
    set nets $next
  }
  return $levels
}

set inverted [dict create]
set gate ""
set most_sinks 0
foreach inst [$block getInsts] {
  set output [$inst findITerm GCLK]
  if { $output == "NULL" || [$output getNet] == "NULL" } {
    continue
  }
  set sinks 0
  foreach nets [levels_of [$output getNet]] {
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] && [kind [$iterm getInst]] eq "other" } {
          incr sinks
        }
      }
    }
  }
  if { $sinks > $most_sinks } {
    set gate $inst
    set most_sinks $sinks
  }
}
if { $gate eq "" } {
  puts "TREE REPORT FAIL: no clock gate drives a tree"
  exit 1
}
set inverted [dict create]
set levels [levels_of [[$gate findITerm GCLK] getNet]]
set box [$gate getBBox]
puts [format "tree of %s at (%.1f, %.1f) um, %d sinks, %d levels; fanout limit %d" [$gate getName] \
  [expr { [$box xMin] / 1000.0 }] [expr { [$box yMin] / 1000.0 }] $most_sinks [llength $levels] $limit]
puts [format "%-6s %6s %8s %10s %10s %10s %10s %16s" level nets buffers inverters inverted loads room driver_ns]
set index 0
foreach nets $levels {
  set buffers 0
  set inverters 0
  set flipped 0
  set room 0
  set counts {}
  set times {}
  foreach net $nets {
    set driver [$net getFirstOutput]
    switch [kind [$driver getInst]] {
      buffer { incr buffers }
      inverter { incr inverters }
    }
    incr flipped [dict get $inverted $net]
    set count [loads $net]
    lappend counts $count
    if { $count < $limit } {
      incr room
    }
    lappend times [time_at $driver]
  }
  puts [format "%-6d %6d %8d %10d %10d %4d..%-4d %10d %7.3f..%-7.3f" $index [llength $nets] $buffers $inverters \
    $flipped [tcl::mathfunc::min {*}$counts] [tcl::mathfunc::max {*}$counts] $room \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  incr index
}

# Each SRAM: capture flops, their leaves, and the tree nets within its lead window
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set flops {}
  set nets {}
  foreach iterm [$inst getITerms] {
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
      set load_inst [$load getInst]
      if { [$load_inst findITerm CLK] != "NULL" && [[$load getMTerm] getName] eq "D" } {
        lappend flops $load_inst
      } elseif { [kind $load_inst] eq "buffer" } {
        foreach output [$load_inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  if { $flops == {} } {
    puts "[$inst getName]: no capture flops"
    continue
  }
  set arrivals [lmap flop $flops {time_at [$flop findITerm CLK]}]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set leaves [dict create]
  foreach flop $flops {
    set leaf [[$flop findITerm CLK] getNet]
    dict set leaves [$leaf getName] [loads $leaf]
  }
  puts [format "%s: %d capture flops clocked at %.3f to %.3f ns on %d leaf nets with %s loads" [$inst getName] \
    [llength $flops] $earliest [tcl::mathfunc::max {*}$arrivals] [dict size $leaves] \
    [join [lsort -integer -unique [dict values $leaves]] ","]]
  set from [expr { $earliest - $most }]
  set to [expr { $earliest - $least }]
  set index 0
  set found {}
  foreach nets $levels {
    set within 0
    set open 0
    foreach net $nets {
      set time [time_at [$net getFirstOutput]]
      if { $time >= $from && $time <= $to } {
        incr within
        if { [loads $net] < $limit && ![dict get $inverted $net] } {
          incr open
        }
      }
    }
    if { $within > 0 } {
      lappend found "level $index: $within nets, $open with room and the clock uninverted"
    }
    incr index
  }
  puts [format "  drivers switching within its window %.3f to %.3f ns: %s" $from $to \
    [expr { $found == {} ? "none" : [join $found "; "] }]]
}
puts "TREE REPORT DONE"
