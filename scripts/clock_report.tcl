# Insertion delay and skew of both clocks on the final layout: NETLIST, SPEF, CORNER (slow or fast) [SDC]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(CORNER)
set corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C fast fast_1p32V_m55C}
set sdc constraints/func.sdc
if {[info exists ::env(SDC)]} {
  set sdc $::env(SDC)
}

# cells as the flow and sign-off read them
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $corners $corner].lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_[dict get $sram_corners $corner].lib
read_verilog $::env(NETLIST)
link_design smiltene_eps
read_sdc $sdc
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

# Mean insertion delays may differ by no more than the hold uncertainty, because every transfer between
# the two clocks is timed with only that much margin for an offset between the trees.
set most_offset 0.05
set failures 0
set means {}

puts [format "%-6s %-9s %8s %8s %8s %8s %8s" corner clock sinks min_ns mean_ns max_ns skew_ns]
foreach clock {core_clk axi_clk} {
  # The SRAMs' BIST clock pins are tied low, since BIST is off
  set pins {}
  foreach pin [get_pins -quiet -of_objects [all_registers -clock $clock] -filter "is_clock==1"] {
    if {![string match */?_BIST_CLK [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    puts "$clock: no register clock pin"
    incr failures
    continue
  }
  set total 0.0
  set least 1e9
  set most -1e9
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      puts "$clock: no arrival at [get_full_name $pin]"
      incr failures
      continue
    }
    set total [expr {$total + $arrival}]
    set least [expr {min($least, $arrival)}]
    set most [expr {max($most, $arrival)}]
  }
  set mean [expr {$total / [llength $pins]}]
  dict set means $clock $mean
  puts [format "%-6s %-9s %8d %8.3f %8.3f %8.3f %8.3f" $corner $clock [llength $pins] $least $mean $most \
    [expr {$most - $least}]]
}

if {[dict size $means] == 2} {
  set offset [expr {[dict get $means axi_clk] - [dict get $means core_clk]}]
  puts [format "axi_clk mean insertion minus core_clk's: %.3f ns (at most %.3f)" $offset $most_offset]
  if {abs($offset) > $most_offset} {
    incr failures
  }
}

if {$failures > 0} {
  puts "CLOCK CHECK FAIL"
  exit 1
}
puts "CLOCK CHECK PASS"
