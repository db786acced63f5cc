# HOLD change on the spares of a released layout: the plan's connections
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_start.odb 5_0_start.sdc
source [file join [file dirname [info script]] hold_connect.tcl]
set block [ord::get_db_block]

set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

set changed [hold_connect $block $::env(HOLD_PLAN)]

# Every cell as it was
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $cells $name] } {
    hold_error "cell $name was added"
  }
  if { [dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] } {
    hold_error "cell $name changed"
  }
}
if { [llength [$block getInsts]] != [dict size $cells] } {
  hold_error "cells were removed"
}

# Changed nets lose their wires
set list [open $::env(HOLD_CHANGED) w]
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  if { [$net isSpecial] || [llength [$net getSWires]] > 0 } {
    hold_error "changed net $name has special wiring"
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  puts $list $name
}
close $list
utl::info FLW 111 "HOLD change: [dict size $changed] nets changed, wires taken off."
write_def $::env(HOLD_PATCHED_DEF)
