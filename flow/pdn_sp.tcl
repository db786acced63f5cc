# Power grid of the single-port derivative: Metal1 rails, TopMetal1 straps, Metal5 over the SRAMs

# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells, as in both speed grades: every Metal1 rail meets every TopMetal1 strap, which are the
# block's supply pins. Nothing is drawn on TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(PDN_STRAP_WIDTH) \
  -spacing $::env(PDN_STRAP_SPACING) -pitch $::env(PDN_STRAP_PITCH) -offset $::env(PDN_STRAP_OFFSET)
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAMs
# Their supplies are upright Metal4 pins: VSS! over the full height, VDD! partly over the full height and
# partly only in a band along the pin edge, and VDDARRAY! in a band on the far side. Horizontal Metal5
# straps, VDD and VSS in turn, cross them and land on the TopMetal1 straps. The bands are read from each
# SRAM's own pin shapes, in die coordinates, and the straps' offset is the one that puts the most VDD
# straps, at least two, wholly inside each band.
set strap_width [expr { round($::env(PDN_SRAM_STRAP_WIDTH) * 1000) }]
set strap_spacing [expr { round($::env(PDN_SRAM_STRAP_SPACING) * 1000) }]
set strap_pitch [expr { round($::env(PDN_SRAM_STRAP_PITCH) * 1000) }]
set ::sram_supply_bands {}
set sram_masters {}
set sram_insts {}

foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  lappend sram_masters [$master getName]
  lappend sram_insts $inst
  set transform [$inst getTransform]
  foreach pin_name {VDD! VDDARRAY!} {
    set mterm [$master findMTerm $pin_name]
    if { $mterm eq "NULL" } {
      utl::error FLW 30 "[$inst getName] has no supply pin $pin_name."
    }
    set low {}
    set high {}
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if { [[$shape getTechLayer] getName] ne "Metal4" } {
          continue
        }
        # full-height shapes meet any strap
        if { [$shape yMax] - [$shape yMin] >= [$master getHeight] } {
          continue
        }
        set rect [odb::Rect [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        $transform apply $rect
        lappend low [$rect yMin]
        lappend high [$rect yMax]
      }
    }
    if { $low eq {} } {
      utl::error FLW 31 "[$inst getName] has no partial-height Metal4 shape of $pin_name."
    }
    set band [list [$inst getName] $pin_name [tcl::mathfunc::max {*}$low] [tcl::mathfunc::min {*}$high]]
    utl::info FLW 33 [format "%s %s band %.3f to %.3f um" {*}[lrange $band 0 1] \
      [expr { [lindex $band 2] / 1000.0 }] [expr { [lindex $band 3] / 1000.0 }]]
    lappend ::sram_supply_bands $band
  }
}

# One offset for every SRAM in its orientation, in steps of 100 nm: the most VDD straps wholly inside the
# band that has the fewest, and among those the widest clearance to a band's edge. pdngen counts a macro grid's
# offset from 1 um below the SRAM's lower edge (its grid area reaches that far out), and the check after the
# grid (flow/pdn_sp_check.tcl) reads the straps back and counts them.
set grid_start -1000
set best_offset -1
set best_count 0
set best_clearance 0
for { set offset 0 } { $offset < $strap_pitch } { incr offset 100 } {
  set fewest {}
  set clearance {}
  foreach band $::sram_supply_bands {
    lassign $band name pin_name low high
    set box [[[ord::get_db_block] findInst $name] getBBox]
    set inside 0
    for { set y [expr { [$box yMin] + $grid_start + $offset }] } { $y + $strap_width <= [$box yMax] } { incr y $strap_pitch } {
      if { $y >= $low && $y + $strap_width <= $high } {
        incr inside
        lappend clearance [expr { min($y - $low, $high - $y - $strap_width) }]
      }
    }
    lappend fewest $inside
  }
  set fewest [tcl::mathfunc::min {*}$fewest]
  set clearance [expr { $clearance eq {} ? 0 : [tcl::mathfunc::min {*}$clearance] }]
  if { $fewest > $best_count || ($fewest == $best_count && $clearance > $best_clearance) } {
    set best_count $fewest
    set best_clearance $clearance
    set best_offset $offset
  }
}
if { $best_count < 2 } {
  utl::error FLW 32 "No strap offset puts two VDD straps in each supply band: $::sram_supply_bands"
}
utl::info FLW 34 [format "Metal5 straps from %.3f um above each SRAM's grid area, at least %d VDD straps a band, %.3f um inside it" \
  [expr { $best_offset / 1000.0 }] $best_count [expr { $best_clearance / 1000.0 }]]

define_pdn_grid -name sram -macro -cells [lsort -unique $sram_masters] -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $::env(PDN_SRAM_STRAP_WIDTH) \
  -spacing $::env(PDN_SRAM_STRAP_SPACING) -pitch $::env(PDN_SRAM_STRAP_PITCH) \
  -offset [expr { $best_offset / 1000.0 }] -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
