# Clock slew at the spare flops of the final layout, one corner a session

# NETLIST, SPEF, SDC and CORNER (slow, typ or fast) are given by make.
set failures 0
proc fail { message } {
  global failures
  incr failures
  puts "FAIL $message"
}
foreach name { NETLIST SPEF SDC CORNER } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "FAIL $name is not given"
    puts "SPARE CLOCK SLEW FAIL"
    exit 1
  }
}
set corner $::env(CORNER)
set sram $::env(SRAM_NAME)
set corners [list \
  slow [list sg13g2_stdcell_slow_1p08V_125C ${sram}_slow_1p08V_125C] \
  typ  [list sg13g2_stdcell_typ_1p20V_25C ${sram}_typ_1p20V_25C] \
  fast [list sg13g2_stdcell_fast_1p32V_m40C ${sram}_fast_1p32V_m55C]]
if { ![dict exists $corners $corner] } {
  puts "FAIL CORNER is $corner, not slow, typ or fast"
  puts "SPARE CLOCK SLEW FAIL"
  exit 1
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
lassign [dict get $corners $corner] cell_library sram_library
set cell_liberty $kit/sg13g2_stdcell/lib/$cell_library.lib
set sram_liberty $kit/sg13g2_sram/lib/$sram_library.lib
foreach path [list $cell_liberty $sram_liberty $::env(NETLIST) $::env(SPEF) $::env(SDC)] {
  if { ![file isfile $path] } {
    puts "FAIL $path is missing"
    puts "SPARE CLOCK SLEW FAIL"
    exit 1
  }
}

read_liberty $cell_liberty
read_liberty $sram_liberty
read_verilog $::env(NETLIST)
link_design smiltene_eps
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

# Slew limits
# Sign-off holds every clock pin to 150 ps at the typical corner. At the slow and fast corners the limit
# is the Liberty max_transition of the pin, or the library's default, read from the cell Liberty here
# because sta gives no property for it.
set typical_limit 0.150
set default_limit ""
set pin_limits [dict create]
set liberty [open $cell_liberty]
set cell ""
set pin ""
while { [gets $liberty line] >= 0 } {
  if { [regexp {^\s*default_max_transition\s*:\s*([0-9.eE+-]+)} $line -> value] } {
    set default_limit $value
  } elseif { [regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name] } {
    set cell $name
    set pin ""
  } elseif { [regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name] } {
    set pin $name
  } elseif { $pin ne "" && [regexp {^\s*max_transition\s*:\s*([0-9.eE+-]+)} $line -> value] } {
    dict set pin_limits $cell/$pin $value
  }
}
close $liberty
if { ![string is double -strict $default_limit] } {
  puts "FAIL no default_max_transition in $cell_liberty"
  puts "SPARE CLOCK SLEW FAIL"
  exit 1
}
proc slew_limit { pin } {
  global corner typical_limit default_limit pin_limits
  set key "[get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]"
  set limit [expr { [dict exists $pin_limits $key] ? [dict get $pin_limits $key] : $default_limit }]
  if { $corner eq "typ" } {
    set limit [expr { min($limit, $typical_limit) }]
  }
  return $limit
}
proc slew_of { pin } {
  set slew [get_property $pin slew_max]
  if { ![string is double -strict $slew] } {
    fail "no slew at [get_full_name $pin]"
    return 0.0
  }
  return $slew
}
proc ps { ns } {
  return [format %.1f [expr { $ns * 1000.0 }]]
}

# Mean clock arrival at the functional registers of each clock, against which each spare flop's own
# arrival is given: a flop one level above the leaves is clocked early.
set clock_of [dict create]
set mean_arrival [dict create]
foreach clock [get_clocks *] {
  set name [get_full_name $clock]
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $name -clock_pins] {
    set pin_name [get_full_name $pin]
    dict set clock_of $pin_name $name
    if { [string match spare_* $pin_name] } {
      continue
    }
    set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
    incr count
  }
  if { $count > 0 } {
    dict set mean_arrival $name [expr { $sum / $count }]
  }
}

# Spare flops
set flops [lsort [lmap cell [get_cells -quiet spare_c*_flop*] { get_full_name $cell }]]
if { [llength $flops] == 0 } {
  fail "no spare flops in $::env(NETLIST)"
  puts "SPARE CLOCK SLEW FAIL"
  exit 1
}
puts [format "%-5s %-20s %8s %8s %8s %10s %8s  %-44s %s" corner flop clk_ps net_ps limit_ps arrival_ps early_ps \
  "worst load pin" net]
foreach flop $flops {
  set clock_pin [get_pins $flop/CLK]
  set net [get_nets -quiet -of_objects $clock_pin]
  if { $net eq "" } {
    fail "$flop/CLK is open"
    continue
  }
  set slew [slew_of $clock_pin]
  set limit [slew_limit $clock_pin]
  if { $slew > $limit } {
    fail "$flop/CLK: slew [ps $slew] ps, over [ps $limit] ps"
  }
  set worst 0.0
  set worst_pin ""
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set load_slew [slew_of $load]
    set load_limit [slew_limit $load]
    if { $load_slew > $load_limit && $load ne $clock_pin } {
      fail "[get_full_name $load] on the clock net of $flop: slew [ps $load_slew] ps, over [ps $load_limit] ps"
    }
    if { $load_slew >= $worst } {
      set worst $load_slew
      set worst_pin [get_full_name $load]
    }
  }
  set arrival [get_property $clock_pin arrival_max_rise]
  set clock_name [expr { [dict exists $clock_of $flop/CLK] ? [dict get $clock_of $flop/CLK] : "" }]
  if { $clock_name eq "" || ![dict exists $mean_arrival $clock_name] } {
    fail "$flop/CLK has no clock"
    continue
  }
  set early [expr { [dict get $mean_arrival $clock_name] - $arrival }]
  puts [format "%-5s %-20s %8s %8s %8s %10s %8s  %-44s %s" $corner $flop [ps $slew] [ps $worst] [ps $limit] \
    [ps $arrival] [ps $early] $worst_pin [get_full_name $net]]
}

# Every register's clock pin, for comparison
set worst 0.0
set worst_pin ""
set register_pins [all_registers -clock_pins]
foreach pin $register_pins {
  set slew [slew_of $pin]
  if { $slew >= $worst } {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "%-5s worst clock pin slew of %d registers: %s ps at %s" $corner [llength $register_pins] \
  [ps $worst] $worst_pin]

if { $failures > 0 } {
  puts "SPARE CLOCK SLEW FAIL ($failures failures, $corner)"
  exit 1
}
puts "SPARE CLOCK SLEW PASS ($corner)"
