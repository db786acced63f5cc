# Spare clusters on their grid, after the chains are stitched and before the clock tree
#
# Each cluster's flop takes the clock of the functional flop nearest to it, so that the tree builder
# puts it on a leaf of that clock.
source [file join [file dirname [info script]] spares.tcl]
set block [ord::get_db_block]

set clocks [spare_clock_nets]
set flops {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if { $clock_pin eq "NULL" || [$inst findITerm Q] eq "NULL" || [string match spare_* [$inst getName]] } {
    continue
  }
  set net [$clock_pin getNet]
  if { $net ne "NULL" && [dict exists $clocks [$net getName]] && [lindex [dict get $clocks [$net getName]] 0] ne "" } {
    lappend flops [list $net {*}[spare_center $inst]]
  }
}
if { $flops eq {} } {
  spare_error "no flop of the three clocks"
}

set added 0
foreach cluster [spare_grid] {
  lassign $cluster name x y
  set best ""
  foreach flop $flops {
    lassign $flop net flop_x flop_y
    set d [spare_distance [list $x $y] [list $flop_x $flop_y]]
    if { $best eq "" || $d < $best_distance } {
      set best $net
      set best_distance $d
    }
  }
  foreach inst [spare_cluster_create $name $x $y $best] {
    if { [$inst findITerm CLK] eq "NULL" } {
      $inst setDoNotTouch 1
    }
    incr added
  }
}
global_connect
utl::info FLW 94 "Spare cells: [llength [spare_grid]] clusters, $added cells placed on their grid."
