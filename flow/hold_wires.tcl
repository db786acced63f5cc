# HOLD change: the changed nets' wiring of the spliced layout, written out for the final database
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(HOLD_SPLICED_DEF)
source [file join [file dirname [info script]] hold_connect.tcl]
set block [ord::get_db_block]

# One line a step of each wire as the DEF reader encoded it: paths, points, vias and patches. Anything else
# stops the stage, since the final database would miss it.
set out [open $::env(HOLD_WIRES) w]
set list [open $::env(HOLD_ROUTED)]
set nets 0
while { [gets $list name] >= 0 } {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    hold_error "no net $name in the spliced layout"
  }
  puts $out "net $name"
  incr nets
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while { 1 } {
    set step [$decoder next]
    switch $step {
      0 {
        if { [$decoder getRule] ne "NULL" } {
          hold_error "net $name has a wire with a non-default rule"
        }
        puts $out "path [[$decoder getLayer] getName] [$decoder getWireType]"
      }
      4 {
        puts $out "point [$decoder getPoint]"
      }
      5 {
        puts $out "point [$decoder getPoint_ext]"
      }
      6 {
        puts $out "via [[$decoder getVia] getName]"
      }
      7 {
        puts $out "techvia [[$decoder getTechVia] getName]"
      }
      8 {
        puts $out "rect [$decoder getRect]"
      }
      12 {
        break
      }
      default {
        hold_error "net $name: wire step $step is not read"
      }
    }
  }
}
close $list
close $out
utl::info FLW 118 "HOLD wires: $nets changed nets written."
