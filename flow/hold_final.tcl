# HOLD change: the spliced layout as the flow's filled database
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_start.odb 5_0_start.sdc
source [file join [file dirname [info script]] hold_connect.tcl]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# The plan's connections again, on the start database, so that every object keeps its place in it
hold_connect $block $::env(HOLD_PLAN)
set changed {}
set list [open $::env(HOLD_ROUTED)]
while { [gets $list name] >= 0 } {
  lappend changed $name
  set wire [[$block findNet $name] getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
close $list

# The spliced wiring of the changed nets
set wires [open $::env(HOLD_WIRES)]
set encoder ""
while { [gets $wires line] >= 0 } {
  set fields [split $line " "]
  switch [lindex $fields 0] {
    net {
      if { $encoder ne "" } {
        $encoder end
      }
      set encoder ""
      set net [$block findNet [lindex $fields 1]]
      if { $net eq "NULL" } {
        hold_error "no net [lindex $fields 1]"
      }
    }
    path {
      if { $encoder eq "" } {
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $net]
      }
      $encoder newPath [$tech findLayer [lindex $fields 1]] [lindex $fields 2]
    }
    point {
      $encoder addPoint {*}[lrange $fields 1 end]
    }
    via {
      $encoder addVia [$block findVia [lindex $fields 1]]
    }
    techvia {
      $encoder addTechVia [$tech findVia [lindex $fields 1]]
    }
    rect {
      $encoder addRect {*}[lrange $fields 1 end]
    }
    default {
      hold_error "wire line not understood: $line"
    }
  }
}
if { $encoder ne "" } {
  $encoder end
}
close $wires

# Keep-out of the new wiring, by layer
# Metal fill of the start stays, except fill shapes on Metal1 to Metal4 that the new wiring crosses or comes
# too close to.
# The fill rules keep 0.5 um from other shapes; a micron more covers via enclosures and line ends.
set clearance [expr { round(1.5 * [$block getDbUnitsPerMicron]) }]
set keep_out [dict create]
set shape [odb::dbShape]
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if { $wire eq "NULL" } {
    continue
  }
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
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if { [$layer getType] ne "ROUTING" } {
          continue
        }
        dict lappend keep_out [$layer getName] [list [expr { $x + [$box xMin] - $clearance }] \
          [expr { $y + [$box yMin] - $clearance }] [expr { $x + [$box xMax] + $clearance }] \
          [expr { $y + [$box yMax] + $clearance }]]
      }
    } else {
      dict lappend keep_out [[$shape getTechLayer] getName] [list [expr { [$shape xMin] - $clearance }] \
        [expr { [$shape yMin] - $clearance }] [expr { [$shape xMax] + $clearance }] \
        [expr { [$shape yMax] + $clearance }]]
    }
  }
}

set removed [dict create]
foreach fill [$block getFills] {
  set layer [[$fill getTechLayer] getName]
  if { ![dict exists $keep_out $layer] } {
    continue
  }
  set box [$fill getRect]
  foreach area [dict get $keep_out $layer] {
    lassign $area x0 y0 x1 y1
    if { [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0 } {
      dict incr removed $layer
      odb::dbFill_destroy $fill
      break
    }
  }
}
foreach layer [lsort [dict keys $removed]] {
  if { $layer ni {Metal1 Metal2 Metal3 Metal4} } {
    utl::error FLW 114 "HOLD final: fill on $layer would change"
  }
  utl::info FLW 115 "HOLD final: [dict get $removed $layer] fill shapes on $layer make way for the new wiring."
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
