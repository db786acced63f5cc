# ECO on the routed layout: timing repair with extracted parasitics, incremental routing, fill
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]

# Constraints as after the tree, so that the port budgets count from the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# Parasitics
# The extraction rules are nominal only. Sign-off takes wire capacitance at 1.12 times nominal at
# the slow corner and 0.88 times at the fast one, so the ECO reads each corner's SPEF with those
# factors as its capacitance unit. Repair before this stage saw one capacitance at both corners,
# which left hold at the fast corner about 30 ps short of what it repaired to.
proc read_corner_parasitics { stem } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $stem.spef
  foreach { corner factor } $::env(ECO_CAPACITANCE_FACTORS) {
    set nominal [open $stem.spef r]
    set scaled [open ${stem}_$corner.spef w]
    while { [gets $nominal line] >= 0 } {
      if { [regexp {^\*C_UNIT ([0-9.eE+-]+) (\S+)} $line -> value unit] } {
        set line "*C_UNIT [expr { $value * $factor }] $unit"
      }
      puts $scaled $line
    }
    close $nominal
    close $scaled
    read_spef -corner $corner ${stem}_$corner.spef
  }
}

proc report_corners { stage } {
  foreach corner {slow fast} {
    utl::info FLW 60 [format "%s, %s corner: setup slack %.3f ns, hold slack %.3f ns." $stage $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
}

read_corner_parasitics $::env(RESULTS_DIR)/5_4_eco_before
report_corners "Before the ECO"

# Placement before repair, to find what repair adds, resizes or moves
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# axi_clk balance
# The tree script balances the axi_clk root chain against core_clk on estimated wires, and the routed
# trees came out up to 0.2 ns apart. Each cell of the chain in turn, twice over, takes the buffer or
# delay cell that leaves the smallest of the two corners' mean offsets on the extracted parasitics,
# where that gains over 2 ps.
proc mean_arrival { clock delay } {
  set pins [all_registers -clock [get_clocks $clock] -clock_pins]
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [get_property $pin arrival_${delay}_rise] }]
  }
  return [expr { $sum / max(1, [llength $pins]) }]
}

proc balance_offsets { } {
  set late [expr { [mean_arrival $::env(CTS_BALANCED_CLOCK_PORT) max] - [mean_arrival $::env(CTS_CORE_CLOCK_PORT) max] }]
  set early [expr { [mean_arrival $::env(CTS_BALANCED_CLOCK_PORT) min] - [mean_arrival $::env(CTS_CORE_CLOCK_PORT) min] }]
  return [list [expr { max(abs($late), abs($early)) }] $late $early]
}

set chain {}
set net [[$block findBTerm $::env(CTS_BALANCED_CLOCK_PORT)] getNet]
while { 1 } {
  set loads [lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
  if { [llength $loads] != 1 } {
    break
  }
  set buffer [[lindex $loads 0] getInst]
  set cell [lindex [get_lib_cells -quiet */[[$buffer getMaster] getName]] 0]
  if { $cell eq "" || ![get_property $cell is_buffer] } {
    break
  }
  lappend chain $buffer
  set net [[$buffer findITerm X] getNet]
}
set offsets [balance_offsets]
utl::info FLW 62 [format "%s before the ECO: %d buffers at the root, %.3f ns late at the slow corner and %.3f ns at the fast one." \
  $::env(CTS_BALANCED_CLOCK_PORT) [llength $chain] [lindex $offsets 1] [lindex $offsets 2]]

# Sizing moves the chain by a few tens of ps at most, and a chain of whole buffers (about 0.09 ns each at the
# slow corner) can leave both corners' offsets on one side by up to half a step: the layout from the RTL
# routed with axi_clk 0.048 and 0.059 ns late (bar 0.05 ns). Where both offsets lie on one side, the chain's
# first buffer, by the port, goes out, or one more of its kind comes in there, as long as the larger offset,
# predicted from that buffer's own delay at each corner, shrinks by over 2 ps. The chain's buffers stand
# together by the port, so the port's net, which is routed again with the rest, stays short.
proc buffer_delays { buffer } {
  set in [get_pins [$buffer getName]/A]
  set out [get_pins [$buffer getName]/X]
  return [list [expr { [get_property $out arrival_max_rise] - [get_property $in arrival_max_rise] }] \
    [expr { [get_property $out arrival_min_rise] - [get_property $in arrival_min_rise] }]]
}
set port_net [[$block findBTerm $::env(CTS_BALANCED_CLOCK_PORT)] getNet]
set balance_nets {}
while { [llength $chain] > 1 && [llength $chain] < 20 } {
  lassign $offsets worst late early
  set first [lindex $chain 0]
  lassign [buffer_delays $first] step_late step_early
  if { $late > 0 && $early > 0 } {
    set sign -1
  } elseif { $late < 0 && $early < 0 } {
    set sign 1
  } else {
    break
  }
  set predicted [expr { max(abs($late + $sign * $step_late), abs($early + $sign * $step_early)) }]
  if { $predicted >= $worst - 0.002 } {
    break
  }
  if { $sign < 0 } {
    set output [[$first findITerm X] getNet]
    utl::info FLW 63 [format "%s: %s (%s) leaves the chain, predicted offsets %.3f and %.3f ns." \
      $::env(CTS_BALANCED_CLOCK_PORT) [$first getName] [[$first getMaster] getName] \
      [expr { $late - $step_late }] [expr { $early - $step_early }]]
    foreach iterm [$output getITerms] {
      if { [$iterm getInst] ne $first } {
        $iterm disconnect
        $iterm connect $port_net
      }
    }
    odb::dbInst_destroy $first
    odb::dbNet_destroy $output
    set chain [lrange $chain 1 end]
  } else {
    set name "$::env(CTS_BALANCED_CLOCK_PORT)_eco_balance_[llength $chain]"
    set location [$first getLocation]
    insert_buffer -net [$port_net getName] -buffer_cell [[$first getMaster] getName] \
      -location [list [expr { [lindex $location 0] / 1000.0 }] [expr { [lindex $location 1] / 1000.0 }]] \
      -buffer_name $name -net_name ${name}_net
    set added_buffer [[lindex [lmap iterm [$port_net getITerms] \
      { expr { [$iterm isInputSignal] ? $iterm : [continue] } }] 0] getInst]
    utl::info FLW 63 [format "%s: %s (%s) joins the chain, predicted offsets %.3f and %.3f ns." \
      $::env(CTS_BALANCED_CLOCK_PORT) [$added_buffer getName] [[$added_buffer getMaster] getName] \
      [expr { $late + $step_late }] [expr { $early + $step_early }]]
    set chain [linsert $chain 0 $added_buffer]
  }
  set balance_nets [list [$port_net getName]]
  set offsets [balance_offsets]
}
for { set pass 0 } { $pass < 2 } { incr pass } {
  foreach buffer [lreverse $chain] {
    set best [[$buffer getMaster] getName]
    foreach size $::env(ECO_BALANCE_CELLS) {
      replace_cell [$buffer getName] $size
      set after [balance_offsets]
      if { [lindex $after 0] < [lindex $offsets 0] - 0.002 } {
        set best $size
        set offsets $after
      }
    }
    replace_cell [$buffer getName] $best
  }
}
set offsets [balance_offsets]
utl::info FLW 62 [format "%s after sizing: %.3f ns late at the slow corner and %.3f ns at the fast one." \
  $::env(CTS_BALANCED_CLOCK_PORT) [lindex $offsets 1] [lindex $offsets 2]]

# Repair
# Fill cells make way for new buffers, and the cells already placed stay where they are.
remove_fillers
global_route -start_incremental
# Setup first, toward the grade's slack target plus a guard (ECO_SETUP_MARGIN), since the tree's branches come
# out of routing up to 0.16 ns apart and the layout from the RTL missed the 120 MHz grade's +1.0 ns without it
# (run record Flow from RTL); then hold.
if { [env_var_exists_and_non_empty ECO_SETUP_MARGIN] } {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  report_corners "After setup repair"
}
repair_timing_helper -hold
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]
       && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if { [dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}

# Nets on any new, resized or moved cell lose their wires and are routed again.
set changed {}
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if { [dict exists $before $name] && [dict get $before $name] eq $now } {
    continue
  }
  if { ![dict exists $before $name] } {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $changed $net] < 0 } {
      lappend changed $net
    }
  }
}
foreach name $balance_nets {
  set net [$block findNet $name]
  if { $net ne "NULL" && [lsearch -exact $changed $net] < 0 } {
    lappend changed $net
  }
}
foreach net $changed {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 61 "ECO added $added cells and routes [llength $changed] nets again."
global_route -end_incremental

# Detailed routing of the changed nets, antenna repair, fill
set route_arguments [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if { [env_var_exists_and_non_empty OR_SEED] } {
  lappend route_arguments -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_arguments
set rounds 0
while { [check_antennas] && $rounds < 3 } {
  repair_antennas
  detailed_route {*}$route_arguments
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if { ![design_is_routed] } {
  error "The ECO left unrouted nets."
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

read_corner_parasitics $::env(RESULTS_DIR)/5_4_eco_after
report_corners "After the ECO"
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
