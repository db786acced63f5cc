# Spare clusters put into a released layout
#
# Every cell of the start keeps its master and place. Each cluster takes free sites at its grid point,
# and its flop hangs on a clock net of the tree with room for one more load, beside that net's loads.
# Only the clock nets that gained a load and the new tie nets are routed.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_start.odb 5_0_start.sdc
source [file join [file dirname [info script]] spares.tcl]
set block [ord::get_db_block]

# Metal fill and fill cells of the start make way
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}
remove_fillers
global_route -start_incremental

set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}

# Clock nets that can take a flop
# Leaves and the nets one level above them, of the free and gated core clock and the free AXI clock,
# with fewer loads than the fanout limit. Nets behind a register's clock gate, the SRAMs' clock nets
# and the AXI clock's balancing chain are left alone.
set max_fanout $::env(SPARE_MAX_FANOUT)
set candidates {}
dict for { name entry } [spare_clock_nets] {
  lassign $entry clock kind loads
  if { $clock ne "" && $kind in {leaf upper} && $loads < $max_fanout } {
    set net [$block findNet $name]
    lappend candidates [list $name $kind $clock [spare_net_sinks $net]]
    dict set room $name [expr { $max_fanout - $loads }]
  }
}
set leaf_room 0
set upper_room 0
foreach candidate $candidates {
  lassign $candidate name kind
  incr ${kind}_room [dict get $room $name]
}
utl::info FLW 91 "Clock nets with room: [llength $candidates], for $leaf_room flops on leaves and $upper_room one level above."

# Flops onto clock nets
# There are fewer places on leaves than clusters, so a flop may also take a net one level above the
# leaves, which counts as SPARE_LEAF_REACH farther than it is. The assignment keeps the largest of
# these distances as small as it can be, then shortens the others by moves and swaps under it.
set clusters [spare_grid]
set reach [expr { round($::env(SPARE_LEAF_REACH) * [$block getDefUnits]) }]
set costs [dict create]
foreach cluster $clusters {
  lassign $cluster cluster_name x y
  set options {}
  foreach candidate $candidates {
    lassign $candidate name kind clock place
    set cost [spare_distance [list $x $y] $place]
    if { $kind eq "upper" } {
      incr cost $reach
    }
    lappend options [list $cost $name]
    dict set costs $cluster_name $name $cost
  }
  dict set options_of $cluster_name [lsort -integer -index 0 $options]
}

# Flops on the AXI clock
# A spare flop draws about 6 uW at each core clock edge at 140 MHz, and half that on axi_clk, so
# SPARE_AXI_FLOPS of them take nets of axi_clk to keep the spares' power within its bar, the clusters
# nearest to those nets first. The rest are assigned below.
set fixed [dict create]
set pairs {}
foreach candidate $candidates {
  lassign $candidate name kind clock place
  if { $clock ne "axi_clk" } {
    continue
  }
  foreach cluster $clusters {
    set cluster_name [lindex $cluster 0]
    lappend pairs [list [dict get $costs $cluster_name $name] $cluster_name $name]
  }
}
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair cost cluster_name name
  if { [dict size $fixed] >= $::env(SPARE_AXI_FLOPS) } {
    break
  }
  if { [dict exists $fixed $cluster_name] || [dict get $room $name] == 0 } {
    continue
  }
  dict set fixed $cluster_name $name
  dict incr room $name -1
}
if { [dict size $fixed] < $::env(SPARE_AXI_FLOPS) } {
  spare_error "room for [dict size $fixed] flops on axi_clk, not $::env(SPARE_AXI_FLOPS)"
}
set all_clusters $clusters
set clusters [lmap cluster $clusters { expr { [dict exists $fixed [lindex $cluster 0]] ? [continue] : $cluster } }]

proc spare_try { cluster_name limit } {
  foreach option [dict get $::options_of $cluster_name] {
    lassign $option cost name
    if { $cost > $limit } {
      return 0
    }
    if { [dict exists $::visited $name] } {
      continue
    }
    dict set ::visited $name 1
    set holders [dict get $::holders $name]
    if { [llength $holders] < [dict get $::room $name] } {
      dict lappend ::holders $name $cluster_name
      dict set ::assigned $cluster_name $name
      return 1
    }
    foreach holder $holders {
      if { [spare_try $holder $limit] } {
        set index [lsearch -exact [dict get $::holders $name] $holder]
        dict set ::holders $name [lreplace [dict get $::holders $name] $index $index $cluster_name]
        dict set ::assigned $cluster_name $name
        return 1
      }
    }
  }
  return 0
}

proc spare_match { limit } {
  set ::holders [dict create]
  foreach candidate $::candidates {
    dict set ::holders [lindex $candidate 0] {}
  }
  set ::assigned [dict create]
  foreach cluster $::clusters {
    set ::visited [dict create]
    if { ![spare_try [lindex $cluster 0] $limit] } {
      return 0
    }
  }
  return 1
}

set limits {}
foreach cluster $clusters {
  lappend limits {*}[lmap entry [dict get $options_of [lindex $cluster 0]] { lindex $entry 0 }]
}
set limits [lsort -integer -unique $limits]
set low 0
set high [expr { [llength $limits] - 1 }]
if { ![spare_match [lindex $limits $high]] } {
  spare_error "[llength $clusters] clusters and room for [expr { $leaf_room + $upper_room }] flops"
}
while { $low < $high } {
  set middle [expr { ($low + $high) / 2 }]
  if { [spare_match [lindex $limits $middle]] } {
    set high $middle
  } else {
    set low [expr { $middle + 1 }]
  }
}
set limit [lindex $limits $low]
spare_match $limit

set improved 1
while { $improved } {
  set improved 0
  foreach cluster $clusters {
    set cluster_name [lindex $cluster 0]
    set name [dict get $assigned $cluster_name]
    set cost [dict get $costs $cluster_name $name]
    foreach option [dict get $options_of $cluster_name] {
      lassign $option other_cost other
      if { $other_cost >= $cost } {
        break
      }
      set other_holders [dict get $holders $other]
      if { [llength $other_holders] < [dict get $room $other] } {
        set index [lsearch -exact [dict get $holders $name] $cluster_name]
        dict set holders $name [lreplace [dict get $holders $name] $index $index]
        dict lappend holders $other $cluster_name
        dict set assigned $cluster_name $other
        set improved 1
        break
      }
      foreach holder $other_holders {
        set back [dict get $costs $holder $name]
        if { $back <= $limit && $other_cost + $back < $cost + [dict get $costs $holder $other] } {
          set index [lsearch -exact [dict get $holders $name] $cluster_name]
          dict set holders $name [lreplace [dict get $holders $name] $index $index $holder]
          set index [lsearch -exact [dict get $holders $other] $holder]
          dict set holders $other [lreplace [dict get $holders $other] $index $index $cluster_name]
          dict set assigned $cluster_name $other
          dict set assigned $holder $name
          set improved 1
          break
        }
      }
      if { $improved } {
        break
      }
    }
  }
}
utl::info FLW 93 "Largest distance from a grid point to its flop's clock net: [format %.1f [expr { double($limit) / [$block getDefUnits] }]] um, a net one level above the leaves counted $::env(SPARE_LEAF_REACH) um farther, [dict size $fixed] flops on axi_clk first."
set assigned [dict merge $assigned $fixed]
set clusters $all_clusters

# Clusters at their grid points
# Clusters built around their flops moved up to 335 um off the grid, because the nets with room lie
# where the tree had a remainder, and left logic cells up to 380 um from every kind of spare. At the
# grid points the gates cover the block, and only the flops are bound to the tree.
set added {}
set sinks {}
set changed {}
set kinds [dict create]
foreach candidate $candidates {
  lassign $candidate name kind clock place
  dict set kinds $name [list $kind $clock $place]
}
foreach cluster $clusters {
  lassign $cluster cluster_name grid_x grid_y
  if { ![dict exists $assigned $cluster_name] } {
    spare_error "cluster $cluster_name found no clock net with room"
  }
  set net [$block findNet [dict get $assigned $cluster_name]]
  lassign [dict get $kinds [$net getName]] kind clock place
  lappend added {*}[spare_cluster_create $cluster_name $grid_x $grid_y $net $place]
  lappend changed [$net getName]
  lappend sinks [list $cluster_name [$net getName] $kind $clock [expr { double([spare_distance [list $grid_x $grid_y] $place]) / [$block getDefUnits] }]]
}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      lappend changed [$net getName]
    }
  }
}
global_connect

# Legal places for the spares; every start cell stays where it is
foreach inst [$block getInsts] {
  if { [dict exists $start [$inst getName]] } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $start $name] } {
    $inst setPlacementStatus [lindex [dict get $start $name] 3]
  }
}
check_placement

# Spares other than the flops are held against any later repair. The flops stay free, because the
# tree builder stops at a held flop.
foreach inst $added {
  if { [$inst findITerm CLK] eq "NULL" } {
    $inst setDoNotTouch 1
  }
}

foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $start $name] } {
    lassign [dict get $start $name] master location orient
    if { [[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location || [$inst getOrient] ne $orient } {
      spare_error "start cell $name changed"
    }
  }
}

# Nets whose pins changed lose their wires and are routed again
set rerouted {}
foreach name [lsort -unique $changed] {
  set net [$block findNet $name]
  lappend rerouted $name
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

set route_arguments [list -output_drc $::env(REPORTS_DIR)/5_spare_drc.rpt -verbose 1]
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

# Nets routed again alone
# Sign-off's extraction read the first route of these nets as open where the router had joined several
# segments at one point, though LVS finds them connected. Routed again on their own, they extract whole.
if { [env_var_exists_and_non_empty SPARE_REROUTE_NETS] } {
  global_route -start_incremental
  foreach name $::env(SPARE_REROUTE_NETS) {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      spare_error "no net $name to route again"
    }
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
    utl::info FLW 95 "Net $name routed again alone."
  }
  global_route -end_incremental
  detailed_route {*}$route_arguments
}
check_antennas -report_file $::env(REPORTS_DIR)/5_spare_antennas.log
if { ![design_is_routed] } {
  spare_error "unrouted nets remain"
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Figures
set new_cells 0
set figures [open $::env(REPORTS_DIR)/5_spare.txt w]
foreach inst [$block getInsts] {
  if { ![dict exists $start [$inst getName]] && ![string match sg13g2_fill* [[$inst getMaster] getName]] } {
    incr new_cells
    puts $figures "added [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
  }
}
foreach sink $sinks {
  lassign $sink cluster_name net kind clock moved
  puts $figures [format "sink %s on %s (%s, %s, %d loads), %.1f um from its grid point" $cluster_name $net $kind \
    $clock [llength [lmap iterm [[$block findNet $net] getITerms] { expr { [$iterm isInputSignal] ? 1 : [continue] } }]] $moved]
}
puts $figures "rerouted [llength $rerouted]"
close $figures
set on_upper [llength [lmap sink $sinks { expr { [lindex $sink 2] eq "upper" ? 1 : [continue] } }]]
utl::info FLW 92 "Spare ECO: [llength $clusters] clusters, $new_cells cells added (fill cells aside), [expr { [llength $clusters] - $on_upper }] flops on leaves and $on_upper one level above, [llength $rerouted] nets routed again."

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_0_start.sdc $::env(RESULTS_DIR)/5_route.sdc
