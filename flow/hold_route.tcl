# HOLD change: scratch route of the changed nets, on Metal1 to Metal4 only
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(HOLD_PATCHED_DEF)
set block [ord::get_db_block]

proc hold_error { message } {
  utl::error FLW 112 "HOLD route: $message"
}

set changed [dict create]
set list [open $::env(HOLD_CHANGED)]
while { [gets $list name] >= 0 } {
  dict set changed $name 1
}
close $list

# Held nets become special
# A net near the change that lies wholly on Metal1 to Metal4 stays as it is, so that the router may move it
# to make way; every one that moved is a changed net from then on, found by the splice. Every other net's
# wiring becomes special wiring, shape by shape.
set margin [expr { round($::env(HOLD_NEIGHBOUR_UM) * [$block getDbUnitsPerMicron]) }]
set zones {}
foreach name [dict keys $changed] {
  foreach iterm [[$block findNet $name] getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend zones [list [expr { [$box xMin] - $margin }] [expr { [$box yMin] - $margin }] \
      [expr { [$box xMax] + $margin }] [expr { [$box yMax] + $margin }]]
  }
}
proc near_change { box } {
  global zones
  foreach zone $zones {
    lassign $zone x0 y0 x1 y1
    if { [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0 } {
      return 1
    }
  }
  return 0
}
set low_layers {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4}
set grid [[[ord::get_db] getTech] getManufacturingGrid]

# Metal fill makes way in the scratch route; the final step takes out the fill that the new wiring meets.
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}
set held 0
set movable 0
set shapes 0
set kept_apart 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if { [dict exists $changed [$net getName]] || [$net isSpecial] } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" && [$net getSigType] ni {CLOCK POWER GROUND} && [near_change [$wire getBBox]] } {
    set low 1
    set walk [odb::dbWireShapeItr]
    $walk begin $wire
    while { [$walk next $shape] } {
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via eq "NULL" } {
          set via [$shape getVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      foreach layer $layers {
        if { $layer ni $low_layers } {
          set low 0
        }
      }
    }
    if { $low } {
      incr movable
      continue
    }
  }
  $net setSpecial
  incr held
  if { $wire eq "NULL" } {
    continue
  }

  # The clock tree's nets keep their non-default spacing from new wiring, which the router gives special
  # wiring only at the minimum; a new wire beside the core_clk port net once added 18 fF to it. The
  # router keeps its minimum from the obstruction, so it reaches only that far beyond it.
  set rule [$net getNonDefaultRule]
  if { $rule ne "NULL" } {
    set walk [odb::dbWireShapeItr]
    $walk begin $wire
    while { [$walk next $shape] } {
      if { [$shape isVia] || [[$shape getTechLayer] getName] ni $low_layers } {
        continue
      }
      set layer [$shape getTechLayer]
      set space [expr { [[$rule getLayerRule $layer] getSpacing] - [$layer getSpacing] }]
      odb::dbObstruction_create $block $layer [expr { [$shape xMin] - $space }] [expr { [$shape yMin] - $space }] \
        [expr { [$shape xMax] + $space }] [expr { [$shape yMax] + $space }]
      incr kept_apart
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set walk [odb::dbWireShapeItr]
  $walk begin $wire
  while { [$walk next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via eq "NULL" } {
        set via [$shape getVia]
      }
      set origin [$via getBBox]
      set x [expr { [$shape xMin] - [$origin xMin] }]
      set y [expr { [$shape yMin] - [$origin yMin] }]
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      # Special boxes may not be odd in both directions; the scratch copy grows by one step of the
      # manufacturing grid there, which only keeps the router a little further off.
      set x1 [$shape xMax]
      set y1 [$shape yMax]
      if { ([$shape getDX] % 2) && ([$shape getDY] % 2) } {
        incr x1 $grid
      }
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] $x1 $y1 NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
}
utl::info FLW 113 "HOLD route: $held nets held as special wiring, $shapes shapes; $movable nets near the change on\
  Metal1 to Metal4 may move; $kept_apart clock wire pieces kept apart by their non-default spacing."

# Changed nets on Metal1 to Metal4
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if { [$net getWire] ne "NULL" } {
    hold_error "changed net $name has wiring before the route"
  }
}
set_routing_layers -signal Metal1-Metal4
global_route -allow_congestion -verbose -congestion_report_file $::env(HOLD_ROUTE_CONGESTION)
set route_arguments [list -bottom_routing_layer Metal1 -top_routing_layer Metal4 -verbose 1 \
  -output_drc $::env(HOLD_ROUTE_DRC)]
if { [info exists ::env(OR_SEED)] && $::env(OR_SEED) ne "" } {
  lappend route_arguments -or_seed $::env(OR_SEED)
}
# Violations that touch a net the router may change. Those among held wiring alone come from its copy as
# special wiring and are not in the layout that is spliced.
proc routed_violations { report } {
  global block
  set count 0
  set held 0
  set channel [open $report]
  while { [gets $channel line] >= 0 } {
    if { ![regexp {^\s*srcs:(.*)$} $line - sources] } {
      continue
    }
    set open 0
    foreach source [regexp -all -inline {net:\S+} $sources] {
      set net [$block findNet [string range $source 4 end]]
      if { $net ne "NULL" && ![$net isSpecial] } {
        set open 1
      }
    }
    if { $open } {
      incr count
    } else {
      incr held
    }
  }
  close $channel
  return [list $count $held]
}

# The router stops a call when the count of violations falls too slowly, and a further call goes on from
# its wires.
set calls 1
detailed_route {*}$route_arguments
lassign [routed_violations $::env(HOLD_ROUTE_DRC)] open held
while { $open > 0 && $calls < 6 } {
  incr calls
  utl::info FLW 116 "HOLD route: $open violations left, call $calls of the router."
  detailed_route {*}$route_arguments
  lassign [routed_violations $::env(HOLD_ROUTE_DRC)] open held
}
if { $open > 0 } {
  hold_error "$open violations left after $calls calls of the router"
}
utl::info FLW 117 "HOLD route: no violation on the routed nets; $held among held wiring alone, which stays as it was."

foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL" } {
    hold_error "changed net $name has no route"
  }
}
check_antennas -report_file $::env(HOLD_ROUTE_ANTENNAS)
write_def $::env(HOLD_ROUTED_DEF)
