# Functional ECO on a released layout: applies the patch table of scripts/eco_patch.py
#
# Every cell of the start keeps its master and place. New cells go next to the cells that they connect
# to, new flops hang on a nearby leaf of the tree that clocks their neighbours and join the chain beside
# one of them, and repair acts only on the new nets. Only nets whose pins changed are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_start.odb 5_0_start.sdc
set block [ord::get_db_block]
set db [ord::get_db]

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

proc eco_error { message } {
  utl::error FLW 70 "Functional ECO: $message"
}

proc find_inst { name } {
  set inst [$::block findInst $name]
  if { $inst eq "NULL" } {
    eco_error "no instance $name"
  }
  return $inst
}

proc find_iterm { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    eco_error "[$inst getName] has no pin $pin"
  }
  return $iterm
}

proc net_of { name } {
  set net [$::block findNet $name]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $::block $name]
    lappend ::new_nets $net
  }
  return $net
}

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

proc net_loads { net } {
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  return $loads
}

proc net_place { net } {
  # where a net's driver sits, or its first pin
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [center [$iterm getInst]]
    }
  }
  foreach iterm [$net getITerms] {
    return [center [$iterm getInst]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return ""
}

# Metal fill and fill cells of the start make way
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}
remove_fillers
global_route -start_incremental

# The start, to hold every cell to it
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}

# Patch table
set added {}
set new_nets {}
set changed_nets {}
set pending {}
set patch [open $::env(ECO_PATCH) r]
while { [gets $patch line] >= 0 } {
  if { $line eq "" || [string index $line 0] eq "#" } {
    continue
  }
  set words [split $line " "]
  set command [lindex $words 0]
  switch -- $command {
    add {
      lassign $words - name master_name
      set master [$db findMaster $master_name]
      if { $master eq "NULL" } {
        eco_error "no master $master_name"
      }
      set inst [odb::dbInst_create $block $master $name]
      lappend added $inst
    }
    connect {
      lassign $words - name pin net_name
      set net [net_of $net_name]
      [find_iterm [find_inst $name] $pin] connect $net
      lappend changed_nets $net
    }
    rewire {
      lassign $words - name pin net_name
      set iterm [find_iterm [find_inst $name] $pin]
      set old [$iterm getNet]
      if { $old ne "NULL" } {
        lappend changed_nets $old
      }
      $iterm disconnect
      set net [net_of $net_name]
      $iterm connect $net
      lappend changed_nets $net
    }
    near - split - tie - clock - scan {
      lappend pending $words
    }
    remove {
      lappend pending $words
    }
    default {
      eco_error "unknown patch line: $line"
    }
  }
}
close $patch

# Places of the new cells
# Each new cell starts at the mean of the start cells that it connects to, over nets that exist now or
# over the single candidate of a near line, and then moves to the mean of its neighbours, new ones
# included, a few times over.
set anchors [dict create]
foreach words $pending {
  if { [lindex $words 0] eq "near" && [llength $words] == 4 } {
    set place [net_place [$block findNet [lindex $words 3]]]
    if { $place ne "" } {
      dict lappend anchors [lindex $words 1] $place
    }
  }
}
set places [dict create]
foreach inst $added {
  dict set places [$inst getName] ""
}
set fixed {}
proc relax_places { } {
  global added anchors places fixed
  for { set round 0 } { $round < 20 } { incr round } {
    foreach inst $added {
      set name [$inst getName]
      if { [lsearch -exact $fixed $name] >= 0 } {
        continue
      }
      set xs 0
      set ys 0
      set count 0
      if { [dict exists $anchors $name] } {
        foreach place [dict get $anchors $name] {
          incr xs [lindex $place 0]
          incr ys [lindex $place 1]
          incr count
        }
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if { $neighbour eq $inst } {
            continue
          }
          set other_name [$neighbour getName]
          if { [dict exists $places $other_name] } {
            set place [dict get $places $other_name]
          } else {
            set place [center $neighbour]
          }
          if { $place ne "" } {
            incr xs [lindex $place 0]
            incr ys [lindex $place 1]
            incr count
          }
        }
      }
      if { $count } {
        dict set places $name [list [expr { $xs / $count }] [expr { $ys / $count }]]
      }
    }
  }
}
proc apply_places { } {
  global added places
  foreach inst $added {
    set place [dict get $places [$inst getName]]
    if { $place eq "" } {
      eco_error "[$inst getName] has no connection to place it by"
    }
    $inst setLocation [lindex $place 0] [lindex $place 1]
    $inst setPlacementStatus PLACED
  }
}
relax_places
apply_places

# The fanout that the kit's Liberty allows on any net, clock nets included
set max_fanout 8

# Pins onto the nearest of equal nets, with room for one more load
proc nearest_net { inst names } {
  set here [center $inst]
  set best ""
  set best_distance 0
  foreach name $names {
    set net [$::block findNet $name]
    if { $net eq "NULL" } {
      eco_error "no net $name"
    }
    if { [net_loads $net] >= $::max_fanout } {
      continue
    }
    set place [net_place $net]
    if { $place eq "" } {
      continue
    }
    set d [distance $here $place]
    if { $best eq "" || $d < $best_distance } {
      set best $net
      set best_distance $d
    }
  }
  if { $best eq "" } {
    eco_error "[$inst getName]: none of [llength $names] nets has room for a load"
  }
  return $best
}

set scan_enables {}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SCE]
  if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" && ![string match *slgcp* [[$inst getMaster] getName]] } {
    lappend scan_enables [[$iterm getNet] getName]
  }
}
set scan_enables [lsort -unique $scan_enables]
set sinks {}
# New flops onto the leaves of their clock first: each goes beside the sinks of the leaf it takes, and
# the other new cells are placed again around it.
foreach words $pending {
  if { [lindex $words 0] ne "clock" } {
    continue
  }
  set name [lindex $words 1]
  set inst [find_inst $name]
  set here [center $inst]
  set leaves {}
  foreach flop [lrange $words 2 end] {
    set net [[find_iterm [find_inst $flop] CLK] getNet]
    if { [lsearch -exact $leaves [$net getName]] < 0 } {
      lappend leaves [$net getName]
    }
  }
  # of the leaves with room for a sink, the one whose sinks come nearest
  set net ""
  set best_distance 0
  foreach leaf $leaves {
    set candidate [$block findNet $leaf]
    if { [net_loads $candidate] >= $max_fanout } {
      continue
    }
    foreach iterm [$candidate getITerms] {
      if { [$iterm isInputSignal] } {
        set d [distance $here [center [$iterm getInst]]]
        if { $net eq "" || $d < $best_distance } {
          set net $candidate
          set best_distance $d
        }
      }
    }
  }
  if { $net eq "" } {
    eco_error "$name: no leaf of its clock has room for a sink"
  }
  set xs 0
  set ys 0
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [center [$iterm getInst]] x y
      incr xs $x
      incr ys $y
      incr count
    }
  }
  [find_iterm $inst CLK] connect $net
  lappend changed_nets $net
  dict set places $name [list [expr { $xs / $count }] [expr { $ys / $count }]]
  lappend fixed $name
  lappend sinks "$name on [$net getName] ([net_loads $net] loads)"
}
relax_places
apply_places

# Chains of the start: the chain of each scan flop, and each chain's length, traced from its scan input
# through one-input cells and the lockup latch
proc chain_next { net } {
  set nets [list $net]
  for { set depth 0 } { $depth < 16 && $nets != {} } { incr depth } {
    set further {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set inputs [lmap i [$inst getITerms] { expr { [$i isInputSignal] ? $i : [continue] } }]
        set outputs [lmap i [$inst getITerms] { expr { [$i isOutputSignal] ? $i : [continue] } }]
        if { $pin eq "SCD" && [$inst findITerm SCE] ne "NULL" } {
          return [list flop $inst]
        } elseif { $pin eq "D" && [$inst findITerm GATE_N] ne "NULL" } {
          return [list latch $inst]
        } elseif { [llength $inputs] == 1 && [llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL" } {
          lappend further [[lindex $outputs 0] getNet]
        }
      }
    }
    set nets $further
  }
  return [list none ""]
}
set chain_of [dict create]
set chain_length [dict create]
foreach bterm [$block getBTerms] {
  if { ![string match scan_in* [$bterm getName]] } {
    continue
  }
  set chain [$bterm getName]
  set net [$bterm getNet]
  set count 0
  while { $net ne "NULL" && $count < 100000 } {
    lassign [chain_next $net] kind inst
    if { $kind eq "none" } {
      break
    }
    if { $kind eq "flop" } {
      dict set chain_of [$inst getName] $chain
      incr count
    }
    set net [[$inst findITerm Q] getNet]
  }
  dict set chain_length $chain $count
}
dict for { chain length } $chain_length {
  utl::info FLW 76 "Start chain $chain: $length flops."
}

set ties 0
set scan_buffers 0
set splits 0
set split_loads {}
set stitched {}
foreach words $pending {
  set command [lindex $words 0]
  set name [lindex $words 1]
  switch -- $command {
    near {
      set inst [find_inst $name]
      set net [nearest_net $inst [lrange $words 3 end]]
      [find_iterm $inst [lindex $words 2]] connect $net
      lappend changed_nets $net
    }
    split {
      # Every equal net is at the fanout limit: a buffer on the nearest one takes over that net's load
      # nearest to the pin, and drives the pin too. The load's cell keeps its place.
      set inst [find_inst $name]
      set here [center $inst]
      set best ""
      set best_distance 0
      foreach candidate [lrange $words 3 end] {
        set net [$block findNet $candidate]
        foreach iterm [$net getITerms] {
          if { ![$iterm isInputSignal] || [$iterm getInst] eq $inst } {
            continue
          }
          set d [distance $here [center [$iterm getInst]]]
          if { $best eq "" || $d < $best_distance } {
            set best [list $net $iterm]
            set best_distance $d
          }
        }
      }
      if { $best eq "" } {
        eco_error "$name: nothing to split among [lrange $words 3 end]"
      }
      lassign $best net load
      set buffer [odb::dbInst_create $block [$db findMaster $::env(ECO_SPLIT_BUFFER)] "eco_split_[incr splits]"]
      lassign [center [$load getInst]] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend added $buffer
      set split_net [net_of "eco_split_net_$splits"]
      [find_iterm $buffer A] connect $net
      $load disconnect
      $load connect $split_net
      [find_iterm $buffer X] connect $split_net
      [find_iterm $inst [lindex $words 2]] connect $split_net
      lappend changed_nets $net $split_net
      lappend split_loads "[[$load getInst] getName]/[[$load getMTerm] getName] moved from [$net getName] behind [$buffer getName]"
    }
    tie {
      # a tie cell of its own beside the pin
      set inst [find_inst $name]
      set value [lindex $words 3]
      set cell [expr { $value ? "sg13g2_tiehi" : "sg13g2_tielo" }]
      set pin [expr { $value ? "L_HI" : "L_LO" }]
      set tie [odb::dbInst_create $block [$db findMaster $cell] "eco_tie_[incr ties]"]
      lassign [center $inst] x y
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      lappend added $tie
      set net [net_of "eco_tie_net_$ties"]
      [find_iterm $tie $pin] connect $net
      [find_iterm $inst [lindex $words 2]] connect $net
      lappend changed_nets $net
    }
    clock {
      # done above
    }
    scan {
      # Into the chain behind the nearest start flop of the same clock whose scan output feeds another
      # flop of that clock: the new flop takes that link, and passes it on.
      set inst [find_inst $name]
      set here [center $inst]
      # Of such links, those in the shortest chains come first, so that the chains stay balanced.
      set members [lrange $words 2 end]
      set member_set [dict create]
      foreach flop $members {
        dict set member_set [[find_inst $flop] getName] 1
      }
      set best ""
      set best_key {}
      foreach flop $members {
        set previous [find_inst $flop]
        set link [[find_iterm $previous Q] getNet]
        foreach iterm [$link getITerms] {
          if { [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SCD"
               && [dict exists $member_set [[$iterm getInst] getName]] && [dict exists $chain_of [$previous getName]] } {
            set key [list [dict get $chain_length [dict get $chain_of [$previous getName]]] [distance $here [center $previous]]]
            if { $best eq "" || [lindex $key 0] < [lindex $best_key 0]
                 || ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1]) } {
              set best [list $previous $iterm]
              set best_key $key
            }
          }
        }
      }
      if { $best eq "" } {
        eco_error "$name: no chain link between flops of its clock"
      }
      lassign $best previous next_scd
      set link [$next_scd getNet]
      # the nearest leaf of the scan enable tree with room for a load
      set enable [nearest_net $inst $scan_enables]
      # The link reaches the new flop through a buffer of its own, which hold repair may then resize or
      # extend without touching the start cell's net.
      set buffer [odb::dbInst_create $block [$db findMaster $::env(ECO_SCAN_BUFFER)] "eco_scan_[incr scan_buffers]"]
      lassign $here x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend added $buffer
      set scan_net [net_of "eco_scan_net_$scan_buffers"]
      [find_iterm $buffer A] connect $link
      [find_iterm $buffer X] connect $scan_net
      [find_iterm $inst SCD] connect $scan_net
      [find_iterm $inst SCE] connect $enable
      $next_scd disconnect
      $next_scd connect [[find_iterm $inst Q] getNet]
      lappend changed_nets $link $enable $scan_net [[find_iterm $inst Q] getNet]
      set chain [dict get $chain_of [$previous getName]]
      dict incr chain_length $chain
      dict set chain_of [$inst getName] $chain
      lappend stitched "$name in $chain ([dict get $chain_length $chain] flops), after [$previous getName], before [[$next_scd getInst] getName]"
    }
  }
}

# Sweep: a start cell whose outputs reach nothing goes, with its nets
set removed {}
foreach words $pending {
  if { [lindex $words 0] ne "remove" } {
    continue
  }
  set inst [find_inst [lindex $words 1]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$iterm isOutputSignal] } {
      foreach other [$net getITerms] {
        if { [$other getInst] ne $inst } {
          eco_error "[$inst getName] still drives [[$other getInst] getName]"
        }
      }
      if { [llength [$net getBTerms]] } {
        eco_error "[$inst getName] still drives a port"
      }
    }
    lappend changed_nets $net
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
}
foreach net [lsort -unique $changed_nets] {
  if { ![catch { $net getName }] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
  }
}
set changed {}
foreach net [lsort -unique $changed_nets] {
  if { ![catch { $net getName }] } {
    lappend changed [$net getName]
  }
}

foreach line $sinks {
  utl::info FLW 71 "New clock sink: $line."
}
foreach line $stitched {
  utl::info FLW 72 "Chain: $line."
}
foreach line $split_loads {
  utl::info FLW 75 "Start cell changed: $line, since every copy of the net was at the fanout limit."
}

# Legal places for the new cells; every start cell stays where it is
foreach inst [$block getInsts] {
  if { [dict exists $start [$inst getName]] } {
    $inst setPlacementStatus LOCKED
  }
}
global_connect
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $start $name] } {
    $inst setPlacementStatus [lindex [dict get $start $name] 2]
  }
}

# Repair of the new nets only
# Start cells, and every net that a start cell drives, are held, so that hold, slew and fanout repair
# buffer only the nets that new cells drive.
set held {}
foreach inst [$block getInsts] {
  if { [dict exists $start [$inst getName]] } {
    $inst setDoNotTouch 1
    lappend held $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$iterm isOutputSignal] && ![$net isDoNotTouch] } {
        $net setDoNotTouch 1
        lappend held $net
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net ne "NULL" && [$bterm getIoType] eq "INPUT" && ![$net isDoNotTouch] } {
    $net setDoNotTouch 1
    lappend held $net
  }
}
foreach net [$block getNets] {
  set loads [net_loads $net]
  if { $loads > $max_fanout && [$net getSigType] ni {POWER GROUND} } {
    utl::warn FLW 74 "Net [$net getName] has $loads loads."
  }
}
estimate_parasitics -placement
repair_design
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
foreach object $held {
  $object setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if { [dict exists $start [$inst getName]] } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $start $name] } {
    $inst setPlacementStatus [lindex [dict get $start $name] 2]
  }
}
check_placement

# Every start cell as it was
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $start $name] } {
    lassign [dict get $start $name] master location
    if { [[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location } {
      eco_error "start cell $name changed"
    }
  }
}

# Nets whose pins changed lose their wires and are routed again
set rerouted {}
set changed [lsort -unique $changed]
foreach inst [$block getInsts] {
  if { ![dict exists $start [$inst getName]] } {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
        lappend changed [$net getName]
      }
    }
  }
}
foreach name [lsort -unique $changed] {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    continue
  }
  lappend rerouted $name
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

set route_arguments [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
if { [env_var_exists_and_non_empty OR_SEED] } {
  lappend route_arguments -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_arguments
set rounds 0
while { [check_antennas] && $rounds < 3 } {
  repair_antennas
  detailed_route {*}$route_arguments
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log
if { ![design_is_routed] } {
  eco_error "unrouted nets remain"
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Figures
set new_cells 0
foreach inst [$block getInsts] {
  if { ![dict exists $start [$inst getName]] && ![string match sg13g2_fill* [[$inst getMaster] getName]] } {
    incr new_cells
  }
}
utl::info FLW 73 "Functional ECO: [llength $removed] start cells removed, $new_cells cells added (fill cells aside), [llength $rerouted] nets routed again."
set figures [open $::env(REPORTS_DIR)/5_eco_patch.txt w]
puts $figures "removed [join $removed { }]"
foreach inst [$block getInsts] {
  if { ![dict exists $start [$inst getName]] && ![string match sg13g2_fill* [[$inst getMaster] getName]] } {
    puts $figures "added [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
  }
}
foreach line $sinks {
  puts $figures "sink $line"
}
foreach line $stitched {
  puts $figures "chain $line"
}
foreach line $split_loads {
  puts $figures "split $line"
}
puts $figures "rerouted [llength $rerouted]"
close $figures

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_0_start.sdc $::env(RESULTS_DIR)/5_route.sdc
