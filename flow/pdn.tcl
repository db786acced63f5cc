# Power grid: Metal1 rails, TopMetal1 straps, Metal5 over the SRAMs

# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells: the Metal1 rails and the vertical TopMetal1 straps both
# span the core, so every rail meets every strap and joins it by a via
# stack. The straps are the block's supply pins, and nothing is drawn on
# TopMetal2, which belongs to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(PDN_STRAP_WIDTH) \
  -spacing $::env(PDN_STRAP_SPACING) -pitch $::env(PDN_STRAP_PITCH) -offset $::env(PDN_STRAP_OFFSET)
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAMs: their supplies are upright Metal4 pins (VDD! within the band along
# the pin edge, VDDARRAY! above it, VSS! full height), so horizontal Metal5
# straps cross all three and land on the TopMetal1 straps above. The pitch
# puts at least two VDD straps inside the VDD! band in either orientation.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    lappend sram_masters [$master getName]
  }
}
define_pdn_grid -name sram -macro -cells [lsort -unique $sram_masters] -grid_over_boundary \
  -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $::env(PDN_SRAM_STRAP_WIDTH) \
  -spacing $::env(PDN_SRAM_STRAP_SPACING) -pitch $::env(PDN_SRAM_STRAP_PITCH) \
  -offset $::env(PDN_SRAM_STRAP_OFFSET)
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
