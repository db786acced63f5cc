# Spare cells of a placed or routed layout, against the start layout and the cluster grid

# SPARE_DEF names the layout and SPARE_LEFS its LEFs. SPARE_STAGE is final or place, SPARE_CLUSTERS the
# number of clusters, SPARE_START_DEF the start layout (optional), SPARE_AIM_UM the distance aimed at,
# SPARE_USED the list of spares that a metal-only change used (optional) and SPARE_LIST the list to write.
set failures 0
proc fail { message } {
  global failures
  incr failures
  puts "FAIL $message"
}
proc pass { message } {
  puts "PASS $message"
}
proc stop { message } {
  fail $message
  puts "SPARE CHECK FAIL"
  exit 1
}
proc um { dbu } {
  return [expr { double($dbu) / 1000.0 }]
}

foreach name { SPARE_DEF SPARE_LEFS SPARE_LIST } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    stop "$name is not given"
  }
}
set stage final
if { [info exists ::env(SPARE_STAGE)] && $::env(SPARE_STAGE) ne "" } {
  set stage $::env(SPARE_STAGE)
}
if { $stage ni { final place } } {
  stop "SPARE_STAGE is $stage, not final or place"
}
set cluster_count 85
if { [info exists ::env(SPARE_CLUSTERS)] && $::env(SPARE_CLUSTERS) ne "" } {
  set cluster_count $::env(SPARE_CLUSTERS)
}
set aim 130
if { [info exists ::env(SPARE_AIM_UM)] && $::env(SPARE_AIM_UM) ne "" } {
  set aim $::env(SPARE_AIM_UM)
}
if { ![string is integer -strict $cluster_count] || ![string is double -strict $aim] } {
  stop "SPARE_CLUSTERS ($cluster_count) or SPARE_AIM_UM ($aim) is not a number"
}
set start_def ""
if { [info exists ::env(SPARE_START_DEF)] } {
  set start_def $::env(SPARE_START_DEF)
}
set used_path ""
if { [info exists ::env(SPARE_USED)] } {
  set used_path $::env(SPARE_USED)
}
foreach path [concat $::env(SPARE_LEFS) $::env(SPARE_DEF) $start_def $used_path] {
  if { ![file isfile $path] } {
    stop "$path is missing"
  }
}

foreach lef $::env(SPARE_LEFS) {
  if { [catch { read_lef $lef } message] } {
    stop "$lef could not be read: $message"
  }
}
if { [catch { read_def $::env(SPARE_DEF) } message] } {
  stop "$::env(SPARE_DEF) could not be read: $message"
}
set block [ord::get_db_block]
if { $block eq "NULL" || $block eq "" } {
  stop "no design in $::env(SPARE_DEF)"
}
if { [$block getDefUnits] != 1000 } {
  stop "DEF units are [$block getDefUnits], not 1000 per micron"
}

# Cluster grid
# SPARE_GRID gives the columns and rows of the channel between the SRAM rows, then of the region east of the
# SRAMs, as the layout settings SPARE_CHANNEL_GRID and SPARE_EAST_GRID do: 7 by 3 and 8 by 8 in both speed
# grades, so columns c00 to c06 in rows r00 to r02 and c07 to c14 in rows r00 to r07.
set grid_setting {7 3 8 8}
if { [info exists ::env(SPARE_GRID)] && $::env(SPARE_GRID) ne "" } {
  set grid_setting $::env(SPARE_GRID)
}
if { [llength $grid_setting] != 4 } {
  stop "SPARE_GRID is '$grid_setting', not four numbers"
}
lassign $grid_setting channel_columns channel_rows east_columns east_rows
set grid {}
for { set column 0 } { $column < $channel_columns + $east_columns } { incr column } {
  set rows [expr { $column < $channel_columns ? $channel_rows : $east_rows }]
  for { set row 0 } { $row < $rows } { incr row } {
    lappend grid [format c%02dr%02d $column $row]
  }
}
set kinds {
  flop 1 sg13g2_sdfrbpq_1
  mux  2 sg13g2_mux2_1
  nand 2 sg13g2_nand2_1
  nor  2 sg13g2_nor2_1
  xor  1 sg13g2_xor2_1
  aoi  1 sg13g2_a21oi_1
  oai  1 sg13g2_o21ai_1
  inv  2 sg13g2_inv_1
  buf  1 sg13g2_buf_2
  tie  5 sg13g2_tielo
}

# Spare instances by cluster and kind
set clusters [dict create]
set spare_total 0
set misnamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![string match spare_* $name] } {
    continue
  }
  if { ![regexp {^spare_(c\d\dr\d\d)_([a-z]+)(\d+)$} $name -> cluster kind index] } {
    fail "$name does not follow spare_<cluster>_<kind><n>"
    incr misnamed
    continue
  }
  set master [[$inst getMaster] getName]
  set known 0
  foreach { known_kind count wanted } $kinds {
    if { $kind eq $known_kind } {
      set known 1
      if { $index >= $count } {
        fail "$name: a cluster has only $count $kind"
        incr misnamed
      } elseif { $master ne $wanted } {
        fail "$name is $master, not $wanted"
        incr misnamed
      }
    }
  }
  if { !$known } {
    fail "$name: no spare kind $kind"
    incr misnamed
    continue
  }
  if { ![$inst isPlaced] } {
    fail "$name is not placed"
  }
  dict lappend clusters $cluster $kind $inst
  incr spare_total
}
if { $spare_total == 0 } {
  stop "no spare cells (no instance named spare_*)"
}

# Clusters and their counts
set count_faults $misnamed
foreach cluster [lsort [dict keys $clusters]] {
  if { $cluster ni $grid } {
    fail "cluster $cluster is not on the grid"
    incr count_faults
  }
  set found [dict create]
  foreach { kind inst } [dict get $clusters $cluster] {
    dict incr found $kind
  }
  foreach { kind count master } $kinds {
    set have [expr { [dict exists $found $kind] ? [dict get $found $kind] : 0 }]
    if { $have != $count } {
      fail "cluster $cluster has $have $kind, not $count"
      incr count_faults
    }
  }
}
if { $cluster_count == [llength $grid] } {
  foreach cluster $grid {
    if { ![dict exists $clusters $cluster] } {
      fail "cluster $cluster is missing"
      incr count_faults
    }
  }
}
set kind_counts [dict create]
foreach { kind count master } $kinds {
  dict set kind_counts $kind 0
}
dict for { cluster members } $clusters {
  foreach { kind inst } $members {
    dict incr kind_counts $kind
  }
}
set kind_text [join [lmap { kind count } $kind_counts { string cat "$count $kind" }] ", "]
if { [dict size $clusters] != $cluster_count } {
  fail "[dict size $clusters] clusters, not $cluster_count: $kind_text"
} elseif { $count_faults > 0 } {
  fail "[dict size $clusters] clusters with $count_faults faults of name or count: $kind_text"
} else {
  pass "[dict size $clusters] clusters: $kind_text"
}

# Used spares
# Lines of the used list are "<spare> <role> <output net>" after comment lines.
set used [dict create]
if { $used_path ne "" } {
  set spare_names [dict create]
  dict for { cluster members } $clusters {
    foreach { kind inst } $members {
      if { $kind ne "tie" } {
        dict set spare_names [$inst getName] $kind
      }
    }
  }
  if { [catch { open $used_path } used_channel] } {
    stop "$used_path could not be read: $used_channel"
  }
  set number 0
  while { [gets $used_channel line] >= 0 } {
    incr number
    if { [regexp {^\s*(#|$)} $line] } {
      continue
    }
    set fields [regexp -all -inline {\S+} $line]
    lassign $fields name role listed_net
    if { [llength $fields] != 3 } {
      # A line that cannot be read fails, but its spare still counts as used, so that its connections
      # are not reported once more as those of an unlisted spare.
      fail "$used_path:$number: cannot read '$line', not three fields"
      set role -
      set listed_net -
    }
    if { [dict exists $used $name] } {
      fail "$name is listed twice in $used_path"
    } elseif { [$block findInst $name] eq "NULL" } {
      fail "$name in $used_path is not in the layout"
    } elseif { ![dict exists $spare_names $name] } {
      fail "$name in $used_path is not a spare"
    } else {
      dict set used $name [list [dict get $spare_names $name] $role $listed_net]
    }
  }
  close $used_channel
}
set used_note [expr { [dict size $used] > 0 ? " ([dict size $used] used spares left out)" : "" }]

proc cluster_of { inst } {
  regexp {^spare_(c\d\dr\d\d)_} [$inst getName] -> cluster
  return $cluster
}
proc is_tie { inst } {
  return [regexp {^spare_c\d\dr\d\d_tie\d+$} [$inst getName]]
}
proc loads_of { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}
proc drivers_of { net } {
  set drivers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend drivers $iterm
    }
  }
  return $drivers
}
proc pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc is_logic_net { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return 1
  }
  foreach driver [drivers_of $net] {
    if { ![is_tie [$driver getInst]] } {
      return 1
    }
  }
  return 0
}

# Tied inputs
# Every input but the flop's clock goes to a tie-low cell of its own cluster, and each tie drives no
# more than the Liberty fanout limit of spare inputs of that cluster. A used spare may take its inputs
# from logic or leave some on its tie net, but none may be open.
set tie_limit 8
set tied 0
set input_faults 0
set tie_most 0
set unlisted [dict create]
set used_inputs [dict create]
dict for { cluster members } $clusters {
  foreach { kind inst } $members {
    if { $kind eq "tie" } {
      set output [$inst findITerm L_LO]
      if { $output eq "NULL" || [$output getNet] eq "NULL" } {
        continue
      }
      set net [$output getNet]
      set loads [loads_of $net]
      set tie_most [expr { max($tie_most, [llength $loads]) }]
      if { [llength $loads] > $tie_limit } {
        fail "[$inst getName] drives [llength $loads] pins, more than $tie_limit"
        incr input_faults
      }
      if { [llength [$net getBTerms]] > 0 } {
        fail "[$inst getName] drives a port"
        incr input_faults
      }
      foreach load $loads {
        set load_inst [$load getInst]
        if { ![string match spare_* [$load_inst getName]] || [cluster_of $load_inst] ne $cluster } {
          fail "[$inst getName] drives [pin_name $load], outside its cluster"
          incr input_faults
        }
      }
      continue
    }
    set is_used [dict exists $used [$inst getName]]
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || ($kind eq "flop" && [[$iterm getMTerm] getName] eq "CLK") } {
        continue
      }
      set net [$iterm getNet]
      if { $net eq "NULL" } {
        fail "[pin_name $iterm] is open"
        incr input_faults
        continue
      }
      if { [$net isSpecial] || [$net getSigType] in { POWER GROUND } } {
        fail "[pin_name $iterm] is on supply net [$net getName]"
        incr input_faults
        continue
      }
      if { $is_used } {
        dict lappend used_inputs [$inst getName] [expr { [is_logic_net $net] ? "logic" : "tied" }]
        continue
      }
      if { [is_logic_net $net] } {
        dict lappend unlisted [$inst getName] "[[$iterm getMTerm] getName] on [$net getName]"
      }
      set drivers [drivers_of $net]
      set driver_inst [expr { [llength $drivers] == 1 ? [[lindex $drivers 0] getInst] : "NULL" }]
      if { $driver_inst eq "NULL" || [llength [$net getBTerms]] > 0 || ![is_tie $driver_inst]
           || [cluster_of $driver_inst] ne $cluster || [[$driver_inst getMaster] getName] ne "sg13g2_tielo" } {
        fail "[pin_name $iterm] is on [$net getName], not on a tie-low net of cluster $cluster"
        incr input_faults
        continue
      }
      incr tied
    }
  }
}
if { $input_faults == 0 && $tied > 0 } {
  pass "$tied spare inputs on tie-low nets of their own cluster, at most $tie_most per tie$used_note"
} else {
  fail "$input_faults faults of spare inputs or ties ($tied inputs tied correctly)"
}

# Clock pins that a net reaches, directly or through buffers and inverters
proc is_clock_pin { iterm } {
  set pin [[$iterm getMTerm] getName]
  set master [[$iterm getInst] getMaster]
  return [expr { [[$iterm getMTerm] getSigType] eq "CLOCK" || $pin eq "CLK" || [string match *_CLK $pin]
                 || ([regexp {^sg13g2_dl[hl]} [$master getName]] && $pin in { GATE GATE_N }) }]
}
proc clock_pins_reached { net } {
  set reached {}
  set visited [dict create]
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    if { [dict exists $visited [$net getName]] } {
      continue
    }
    dict set visited [$net getName] 1
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      if { [is_clock_pin $iterm] } {
        lappend reached [pin_name $iterm]
      } elseif { [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]] } {
        set below [output_net $inst]
        if { $below ne "NULL" } {
          lappend nets $below
        }
      }
    }
  }
  return $reached
}
proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Open outputs
# A used spare must drive a load, and no clock pin.
set output_faults 0
set outputs 0
set used_outputs [dict create]
dict for { cluster members } $clusters {
  foreach { kind inst } $members {
    if { $kind eq "tie" } {
      continue
    }
    set name [$inst getName]
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set net [$iterm getNet]
      set loads [expr { $net eq "NULL" ? 0 : [llength [loads_of $net]] }]
      set ports [expr { $net eq "NULL" ? 0 : [llength [$net getBTerms]] }]
      if { [dict exists $used $name] } {
        lassign [dict get $used $name] used_kind role listed_net
        if { $loads == 0 && $ports == 0 } {
          fail "$name is used ($role) but its output [pin_name $iterm] drives nothing"
          incr output_faults
          dict set used_outputs $name [list - 0]
          continue
        }
        dict set used_outputs $name [list [$net getName] [expr { $loads + $ports }]]
        if { $listed_net ne "-" && $listed_net ne [$net getName] } {
          fail "$name is listed with output net $listed_net, but [pin_name $iterm] is on [$net getName]"
          incr output_faults
        }
        set clock_pins [clock_pins_reached $net]
        if { [llength $clock_pins] > 0 } {
          fail "$name ($role) drives [llength $clock_pins] clock pins ([join [lrange $clock_pins 0 3] {, }])"
          incr output_faults
        }
        continue
      }
      incr outputs
      if { $loads > 0 || $ports > 0 } {
        fail "[pin_name $iterm] drives $loads pins and $ports ports on [$net getName]"
        incr output_faults
        dict lappend unlisted $name "[[$iterm getMTerm] getName] drives $loads pins and $ports ports"
      }
    }
  }
}
if { $output_faults == 0 } {
  pass "$outputs spare outputs drive nothing$used_note"
} else {
  fail "$output_faults spare outputs drive a load, or used ones nothing or a clock"
}

# Spares used by a change
# A spare that takes a logic input or drives a load must be in the used list.
dict for { name reasons } $unlisted {
  fail "$name is used but not listed ([join $reasons {, }])"
}
if { $used_path ne "" } {
  set used_kinds [dict create]
  foreach { kind count master } $kinds {
    if { $kind ne "tie" } {
      dict set used_kinds $kind 0
    }
  }
  dict for { name entry } $used {
    dict incr used_kinds [lindex $entry 0]
  }
  set used_kind_text [join [lmap { kind count } $used_kinds { string cat "$count $kind" }] ", "]
  puts "used spares: [dict size $used] in $used_path ($used_kind_text)"
  foreach name [lsort [dict keys $used]] {
    lassign [dict get $used $name] kind role
    set inputs [expr { [dict exists $used_inputs $name] ? [dict get $used_inputs $name] : {} }]
    set output [expr { [dict exists $used_outputs $name] ? [dict get $used_outputs $name] : {- 0} }]
    puts [format "  %-20s %-5s %-32s %d logic and %d tied inputs, %d loads on %s" $name $kind $role \
      [llength [lsearch -all $inputs logic]] [llength [lsearch -all $inputs tied]] {*}[lreverse $output]]
  }
  set left_kinds [dict map { kind count } $used_kinds { expr { [dict get $kind_counts $kind] - $count } }]
  puts "spares left: [tcl::mathop::+ {*}[dict values $left_kinds]]\
    ([join [lmap { kind count } $left_kinds { string cat "$count $kind" }] ", "])"
}
if { [dict size $unlisted] == 0 } {
  pass [expr { [dict size $used] == 0 ? "no spare used" : "[dict size $used] spares used, all of them listed" }]
}

# Clock pins of the spare flops
proc is_buffer { inst } {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}
proc is_clock_gate { inst } {
  return [expr { [$inst findITerm GCLK] ne "NULL" }]
}
proc is_flop_clock { iterm } {
  set master [[$iterm getInst] getMaster]
  set outputs [expr { [$master findMTerm Q] ne "NULL" || [$master findMTerm Q_N] ne "NULL" }]
  return [expr { [[$iterm getMTerm] getName] eq "CLK" && $outputs }]
}
proc input_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Root of a clock net, traced up through buffers, inverters and the core clock gate:
# {port gated buffers} or {error text}
proc clock_root { net } {
  set gated 0
  set buffers 0
  for { set step 0 } { $step < 100 } { incr step } {
    set ports [$net getBTerms]
    if { [llength $ports] > 0 } {
      set port [[lindex $ports 0] getName]
      if { $port ni { core_clk axi_clk } || [llength $ports] > 1 } {
        return [list error "reaches port $port"]
      }
      return [list $port $gated $buffers]
    }
    set drivers [drivers_of $net]
    if { [llength $drivers] != 1 } {
      return [list error "[$net getName] has [llength $drivers] drivers"]
    }
    set inst [[lindex $drivers 0] getInst]
    if { [is_clock_gate $inst] } {
      if { ![string match u_core_gate.* [$inst getName]] || $gated } {
        return [list error "is behind clock gate [$inst getName]"]
      }
      set gated 1
      set net [[$inst findITerm CLK] getNet]
    } elseif { [is_buffer $inst] } {
      incr buffers
      set net [input_net $inst]
    } else {
      return [list error "is driven by [$inst getName] ([[$inst getMaster] getName])"]
    }
    if { $net eq "NULL" } {
      return [list error "traces to an open input of [$inst getName]"]
    }
  }
  return [list error "no clock port within 100 cells"]
}

# Loads of a clock net by type: flop clock pins, buffers, and the rest
proc clock_loads { net } {
  set flops 0
  set buffers {}
  set others {}
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if { [is_flop_clock $iterm] } {
      incr flops
    } elseif { [is_buffer $inst] } {
      lappend buffers $inst
    } else {
      lappend others [pin_name $iterm]
    }
  }
  return [list $flops $buffers $others]
}

# Root nets of the three clocks, before the tree
set root_nets [dict create]
foreach port { core_clk axi_clk } {
  set bterm [$block findBTerm $port]
  if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
    fail "no net on port $port"
  } else {
    dict set root_nets [[$bterm getNet] getName] $port
  }
}
set core_gate ""
foreach inst [$block getInsts] {
  if { [string match u_core_gate.* [$inst getName]] && [is_clock_gate $inst] } {
    set core_gate $inst
  }
}
if { $core_gate eq "" || [[$core_gate findITerm GCLK] getNet] eq "NULL" } {
  fail "no clock gate u_core_gate with an output net"
} else {
  dict set root_nets [[[$core_gate findITerm GCLK] getNet] getName] core_clk_gated
}

set fanout_limit 8
set clock_faults 0
set flop_clocks [dict create]
set flop_count 0
set levels [dict create]
dict for { cluster members } $clusters {
  foreach { kind inst } $members {
    if { $kind ne "flop" } {
      continue
    }
    incr flop_count
    set name [$inst getName]
    set clock_pin [$inst findITerm CLK]
    set net [expr { $clock_pin eq "NULL" ? "NULL" : [$clock_pin getNet] }]
    if { $net eq "NULL" } {
      fail "$name: clock pin open"
      incr clock_faults
      continue
    }
    set net_name [$net getName]
    set root [clock_root $net]
    if { [lindex $root 0] eq "error" } {
      fail "$name: clock net $net_name [lindex $root 1]"
      incr clock_faults
      continue
    }
    lassign $root port gated buffers
    if { $port eq "axi_clk" && $gated } {
      fail "$name: clock net $net_name is axi_clk behind u_core_gate"
      incr clock_faults
      continue
    }
    set clock [expr { $port eq "axi_clk" ? "axi_clk" : ($gated ? "core_clk_gated" : "core_clk") }]
    lassign [clock_loads $net] flops load_buffers others
    set fanout [llength [loads_of $net]]

    if { $stage eq "place" } {
      # Before the tree the root nets also carry the clock gates and SRAM clock pins.
      set level [expr { [dict exists $root_nets $net_name] ? "root" : "buffered" }]
      set above $net
      while { ![dict exists $root_nets [$above getName]] } {
        set drivers [drivers_of $above]
        if { [llength $drivers] != 1 || ![is_buffer [[lindex $drivers 0] getInst]]
             || [input_net [[lindex $drivers 0] getInst]] eq "NULL" } {
          break
        }
        set above [input_net [[lindex $drivers 0] getInst]]
      }
      if { ![dict exists $root_nets [$above getName]] } {
        fail "$name: clock net $net_name is not a root net of a clock nor buffered from one"
        incr clock_faults
        continue
      }
    } else {
      if { [llength $others] > 0 } {
        fail "$name: clock net $net_name also drives [llength $others] pins of SRAMs, latches, clock gates\
          or logic ([join [lrange $others 0 3] {, }])"
        incr clock_faults
        continue
      }
      if { [llength $load_buffers] == 0 } {
        set level leaf
      } else {
        set level above_leaf
        foreach buffer $load_buffers {
          set below [output_net $buffer]
          if { $below eq "NULL" } {
            set below_flops 0
          } else {
            lassign [clock_loads $below] below_flops below_buffers below_others
          }
          if { $below_flops == 0 || [llength $below_buffers] > 0 || [llength $below_others] > 0 } {
            fail "$name: clock net $net_name is neither a leaf nor one level above the leaves\
              ([$buffer getName] drives no leaf)"
            incr clock_faults
            set level error
            break
          }
        }
        if { $level eq "error" } {
          continue
        }
      }
      if { $fanout > $fanout_limit } {
        fail "$name: clock net $net_name has $fanout loads, more than $fanout_limit"
        incr clock_faults
      }
    }
    dict incr levels $level
    dict set flop_clocks $cluster [list $clock $net_name $level]
    puts [format "  %-22s %-15s %-8s %-10s %d loads  %s" $name $clock $port $level $fanout $net_name]
  }
}
set level_text [join [lmap { level count } $levels { string cat "$count $level" }] ", "]
if { $clock_faults == 0 && $flop_count > 0 } {
  pass "$flop_count spare flop clocks on the tree of core_clk, gated core_clk or axi_clk ($level_text)"
} else {
  fail "$clock_faults spare flop clocks are wrong, of $flop_count"
}

# Scan
# The flop is off every chain when its scan data and enable are tied low and its output is open; both
# were checked above, so this only counts them.
set chained 0
set unused_flops 0
dict for { cluster members } $clusters {
  foreach { kind inst } $members {
    if { $kind ne "flop" || [dict exists $used [$inst getName]] } {
      continue
    }
    incr unused_flops
    foreach pin { SCD SCE } {
      set net [[$inst findITerm $pin] getNet]
      set drivers [expr { $net eq "NULL" ? {} : [drivers_of $net] }]
      if { [llength $drivers] != 1 || ![is_tie [[lindex $drivers 0] getInst]] } {
        incr chained
      }
    }
    set net [[$inst findITerm Q] getNet]
    if { $net ne "NULL" && [llength [loads_of $net]] > 0 } {
      incr chained
    }
  }
}
set used_flops [expr { $flop_count - $unused_flops }]
set used_flop_note [expr { $used_flops > 0 ? ", $used_flops used flops left to the chain checks" : "" }]
if { $chained == 0 } {
  pass "$unused_flops spare flops on no scan chain (SCD and SCE tied low, Q open)$used_flop_note"
} else {
  fail "$chained scan pins of spare flops are not tied low or open"
}

# Start layout
# Every placed cell of the start stays where it was, as the same master and orientation. Fill and
# antenna diodes may go, because the spares take fill sites and the new nets take their own diodes.
proc set_aside { master } {
  return [regexp {^sg13g2_(fill_|decap_|antennanp)} $master]
}
if { $start_def ne "" } {
  set start_db [odb::dbDatabase_create]
  foreach lef $::env(SPARE_LEFS) {
    odb::read_lef $start_db $lef
  }
  if { [catch { odb::read_def [$start_db getTech] $start_def } start_chip] || $start_chip eq "NULL"
       || [$start_db getChip] eq "NULL" } {
    stop "$start_def could not be read"
  }
  set start_block [[$start_db getChip] getBlock]
  set compared 0
  set moved 0
  set aside [dict create]
  set diodes {}
  foreach start_inst [$start_block getInsts] {
    set master [[$start_inst getMaster] getName]
    if { [set_aside $master] } {
      dict incr aside $master
      if { $master eq "sg13g2_antennanp" } {
        lappend diodes [$start_inst getName]
      }
      continue
    }
    if { ![$start_inst isPlaced] } {
      continue
    }
    incr compared
    set name [$start_inst getName]
    set inst [$block findInst $name]
    set fault ""
    if { $inst eq "NULL" } {
      set fault "is removed"
    } elseif { [[$inst getMaster] getName] ne $master } {
      set fault "is now [[$inst getMaster] getName], was $master"
    } elseif { [$inst getLocation] ne [$start_inst getLocation]
               || [$inst getOrient] ne [$start_inst getOrient] } {
      set fault [format "moved from (%.3f %.3f) %s to (%.3f %.3f) %s" \
        {*}[lmap value [$start_inst getLocation] { um $value }] [$start_inst getOrient] \
        {*}[lmap value [$inst getLocation] { um $value }] [$inst getOrient]]
    }
    if { $fault ne "" } {
      incr moved
      if { $moved <= 20 } {
        fail "start cell $name $fault"
      }
    }
  }
  set aside_text [join [lmap { master count } $aside { string cat "$count $master" }] ", "]
  puts "start cells set aside: [expr { $aside_text eq "" ? "none" : $aside_text }]"
  foreach diode [lsort $diodes] {
    set inst [$block findInst $diode]
    puts "  start antenna diode $diode: [expr { $inst eq "NULL" ? "removed" : "kept" }]"
  }
  set added [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { [string match spare_* [$inst getName]] || [set_aside $master] } {
      continue
    }
    if { [$start_block findInst [$inst getName]] eq "NULL" } {
      dict incr added $master
    }
  }
  if { [dict size $added] > 0 } {
    set added_text [join [lmap { master count } $added { string cat "$count $master" }] ", "]
    puts "new cells other than spares, fill and diodes: $added_text"
  }
  if { $compared == 0 } {
    fail "no placed cell in $start_def"
  } elseif { $moved == 0 } {
    pass "$compared placed start cells kept in place, master and orientation"
  } else {
    fail "$moved of $compared placed start cells moved, changed or removed"
  }
}

# Distance to the nearest spare of each kind
# Logic cells are every placed standard cell but unused spares, ties, fill, decap, antenna diodes and
# taps, so a used spare counts as logic and the reach is that of the spares left for a later change. The
# nearest spares are found in a numpy helper, because a Tcl loop over every pair takes minutes.
set table_channel [file tempfile table_path spare_cells.txt]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  set x [format %.3f [um [expr { ([$box xMin] + [$box xMax]) / 2.0 }]]]
  set y [format %.3f [um [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]]
  set name [$inst getName]
  if { [regexp {^spare_(c\d\dr\d\d)_([a-z]+)\d+$} $name -> cluster kind] && ![dict exists $used $name] } {
    if { $kind ne "tie" } {
      puts $table_channel "spare $kind $cluster $x $y $name"
    }
    continue
  }
  if { [set_aside [$master getName]] || [string match *tap* [$master getName]]
       || [$master getType] in { CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL } } {
    continue
  }
  puts $table_channel "logic - - $x $y $name"
}
close $table_channel
set helper [file join [file dirname [info script]] spare_reach.py]
# Long results are printed a line at a time, because one puts of many kilobytes came out garbled.
set status [catch { exec python3 $helper $table_path $aim 2>@1 } reach]
foreach line [split $reach "\n"] {
  puts $line
}
if { $status } {
  fail "the distance to the spares could not be computed"
} else {
  if { ![regexp -line {^reach: all kinds} $reach] } {
    fail "the distance helper gave no result"
  }
}
file delete $table_path

# Spare list
set list_channel [open $::env(SPARE_LIST) w]
set stage_text [expr { $stage eq "final" ? "routed" : "placed" }]
puts $list_channel "# Spare cells of [$block getName], $stage_text layout"
puts $list_channel "# clusters [dict size $clusters]"
set spare_kinds [dict remove $kind_counts tie]
puts $list_channel "# spares [tcl::mathop::+ {*}[dict values $spare_kinds]]:\
  [join [lmap { kind count } $spare_kinds { string cat "$count $kind" }] ", "]"
puts $list_channel "# tie-low cells [dict get $kind_counts tie]"
puts $list_channel "# clock: core_clk (free), core_clk_gated (behind u_core_gate) or axi_clk (free)"
puts $list_channel "# level: leaf or above_leaf (one level above the leaves) when routed,\
  root or buffered before the tree"
puts $list_channel "# cluster  centre_x  centre_y    flop_x    flop_y  clock           level      net"
foreach cluster [lsort [dict keys $clusters]] {
  set xs 0.0
  set ys 0.0
  set cells 0
  set flop_place {- -}
  foreach { kind inst } [dict get $clusters $cluster] {
    set box [$inst getBBox]
    set xs [expr { $xs + ([$box xMin] + [$box xMax]) / 2.0 }]
    set ys [expr { $ys + ([$box yMin] + [$box yMax]) / 2.0 }]
    incr cells
    if { $kind eq "flop" } {
      set flop_place [lmap value [$inst getLocation] { format %.2f [um $value] }]
    }
  }
  set clock {- - -}
  if { [dict exists $flop_clocks $cluster] } {
    set clock [dict get $flop_clocks $cluster]
  }
  puts $list_channel [format "%-8s %9.2f %9.2f %9s %9s  %-15s %-10s %s" $cluster [um [expr { $xs / $cells }]] \
    [um [expr { $ys / $cells }]] {*}$flop_place [lindex $clock 0] [lindex $clock 2] [lindex $clock 1]]
}
if { $used_path ne "" } {
  puts $list_channel "# used spares [dict size $used]: $used_kind_text"
  puts $list_channel "# spare                kind  role                             net"
  foreach name [lsort [dict keys $used]] {
    lassign [dict get $used $name] kind role
    set net [expr { [dict exists $used_outputs $name] ? [lindex [dict get $used_outputs $name] 0] : "-" }]
    puts $list_channel [format "%-22s %-5s %-32s %s" $name $kind $role $net]
  }
  puts $list_channel "# spares left [tcl::mathop::+ {*}[dict values $left_kinds]]:\
    [join [lmap { kind count } $left_kinds { string cat "$count $kind" }] ", "]"
}
close $list_channel
puts "spare list written to $::env(SPARE_LIST)"

if { $failures > 0 } {
  puts "SPARE CHECK FAIL ($failures failures)"
  exit 1
}
puts "SPARE CHECK PASS"
