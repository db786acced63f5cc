# Insertion delay and skew of both clocks, and the SRAM clock lead: CORNER (slow or fast) [SDC] [SRAM_LEAD_NS]
# [SRAM_LEAD_MAX_NS], and either NETLIST and SPEF (a routed layout, with sta) or CLOCK_DATABASE (a stage's
# database in the flow's results, such as the clock tree stage's, through the flow's run target and on the
# flow's own wire estimate)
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
read_liberty $kit/sg13g2_sram/lib/$::env(SRAM_NAME)_[dict get $sram_corners $corner].lib
if {[info exists ::env(CLOCK_DATABASE)]} {
  read_db $::env(RESULTS_DIR)/$::env(CLOCK_DATABASE).odb
  read_sdc $sdc
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  puts "parasitics: the flow's estimate from placement, on $::env(CLOCK_DATABASE)"
} else {
  read_verilog $::env(NETLIST)
  link_design smiltene_eps
  read_sdc $sdc
  read_spef $::env(SPEF)
  set_propagated_clock [all_clocks]
}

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

# Register transfers between the clocks, in both directions. Skew that the chip leaves between the two clock pins
# takes from one check and gives to the other, so the smaller slack of each pair bounds it.
set cross {}
foreach {from to} {core_clk axi_clk axi_clk core_clk} {
  foreach delay {max min} {
    set paths [find_timing_paths -from [all_registers -clock $from] -to [all_registers -clock $to] -path_delay $delay \
      -group_path_count 1 -slack_max 1e9]
    if {[llength $paths] == 0} {
      puts "no $delay path from $from to $to"
      incr failures
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    dict set cross $from,$to,$delay $slack
    puts [format "%-6s %-8s to %-8s %s slack %.3f ns" $corner $from $to [dict get {max setup min hold} $delay] $slack]
  }
}
if {[dict size $cross] == 4} {
  set later [expr {min([dict get $cross core_clk,axi_clk,min], [dict get $cross axi_clk,core_clk,max])}]
  set earlier [expr {min([dict get $cross core_clk,axi_clk,max], [dict get $cross axi_clk,core_clk,min])}]
  puts [format "%-6s axi_clk may reach its pin up to %.3f ns after core_clk and %.3f ns before it" \
    $corner $later $earlier]
}

# Clock pins of the flops that a set of outputs reaches, through buffers and inverters (timing repair puts
# inverter pairs on some read data nets), and through up to SRAM_CAPTURE_LOGIC levels of other gates where
# the read data pass a select (the single-port derivative)
proc capture_clock_pins { outputs } {
  set levels [expr { [info exists ::env(SRAM_CAPTURE_LOGIC)] ? $::env(SRAM_CAPTURE_LOGIC) : 0 }]
  set found {}
  set drivers [lmap driver $outputs {list $driver 0}]
  set seen [dict create]
  while {[llength $drivers] > 0} {
    lassign [lindex $drivers 0] driver depth
    set drivers [lrange $drivers 1 end]
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq ""} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock==1"]
      if {$clock_pin ne ""} {
        if {[get_property $load lib_pin_name] eq "D" && ![dict exists $seen [get_full_name $clock_pin]]} {
          dict set seen [get_full_name $clock_pin] 1
          lappend found $clock_pin
        }
        continue
      }
      set lib_cell [get_lib_cells -of_objects $cell]
      set through [expr {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter] ? $depth : $depth + 1}]
      if {$through <= $levels} {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend drivers [list $output $through]
        }
      }
    }
  }
  return $found
}

# SRAM clock lead: each SRAM clock pin against the clock arrival at the flops that take its read data.
# The lead that the read path needs is bound at the slow corner only.
set least_lead 0.0
if {[info exists ::env(SRAM_LEAD_NS)]} {
  set least_lead $::env(SRAM_LEAD_NS)
}
set most_lead 1e9
if {[info exists ::env(SRAM_LEAD_MAX_NS)]} {
  set most_lead $::env(SRAM_LEAD_MAX_NS)
}
puts [format "SRAM clock lead window at the slow corner: %.3f to %s ns" $least_lead \
  [expr {$most_lead < 1e9 ? [format %.3f $most_lead] : "no bound"}]]
set leads 0
set clock_pins 0
set srams [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*"]
if {[llength $srams] == 0} {
  puts "no SRAM instance"
  incr failures
}
puts [format "%-6s %-48s %8s %8s %8s %8s" corner "SRAM clock pin" clock_ns flops min_ns lead_ns]
foreach sram $srams {
  set name [get_full_name $sram]
  set flop_pins [capture_clock_pins [get_pins -quiet $name/*_DOUT*]]
  if {[llength $flop_pins] == 0} {
    puts "$name: no flop takes the read data"
    incr failures
    continue
  }
  set earliest 1e9
  foreach pin $flop_pins {
    set earliest [expr {min($earliest, [get_property $pin arrival_max_rise])}]
  }
  foreach pin [get_pins -quiet $name/*_CLK] {
    if {[string match *_BIST_CLK [get_full_name $pin]]} {
      continue
    }
    incr clock_pins
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      puts "no arrival at [get_full_name $pin]"
      incr failures
      continue
    }
    set lead [expr {$earliest - $arrival}]
    puts [format "%-6s %-48s %8.3f %8d %8.3f %8.3f" $corner [get_full_name $pin] $arrival [llength $flop_pins] \
      $earliest $lead]
    incr leads
    if {$corner eq "slow" && $lead < $least_lead} {
      puts [format "%s leads its capture flops by %.3f ns, less than %.3f ns" [get_full_name $pin] $lead $least_lead]
      incr failures
    }
    if {$corner eq "slow" && $lead > $most_lead} {
      puts [format "%s leads its capture flops by %.3f ns, more than %.3f ns" [get_full_name $pin] $lead $most_lead]
      incr failures
    }
  }
}

# Every clock pin of every SRAM (two on a two-port SRAM, one on a single-port one) has its lead
if {$leads != $clock_pins || $clock_pins < [llength $srams]} {
  puts "$leads SRAM clock pins with a lead, of $clock_pins on [llength $srams] SRAMs"
  incr failures
}

if {$failures > 0} {
  puts "CLOCK CHECK FAIL"
  exit 1
}
puts "CLOCK CHECK PASS"
