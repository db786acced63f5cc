# Worst path into each pipeline stage of smiltene_eps: NETLIST=file [SPEF=file] [SDC=file] sta -exit scripts/stage_report.tcl
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sdc constraints/func.sdc
if {[info exists ::env(SDC)]} {
  set sdc $::env(SDC)
}

# cells as the flow and sign-off read them
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/$::env(SRAM_NAME)_slow_1p08V_125C.lib
read_verilog $::env(NETLIST)
link_design smiltene_eps
read_sdc $sdc

# A routed netlist comes with its parasitics and a built clock tree
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  set_propagated_clock [all_clocks]
}

# Stages by the registers that capture them, edge E1 to E7
set stages {
  E1 capture   {u_line_buffer.captured*}
  E2 window    {u_datapath.u_window.*}
  E3 sums      {u_datapath.gen_direction*.u_direction_unit.sum* u_datapath.gen_direction*.u_direction_unit.square_sum*}
  E4 variance  {u_datapath.gen_direction*.u_direction_unit.variance*}
  E5 compare   {u_datapath.u_min_select.*}
  E6 select    {u_datapath.u_tap_select.*}
  E7 output    {u_datapath.u_output_stage.out_*}
}

# Stages from the window register to the output register must each use 60% of the period
set balanced {E3 E4 E5 E6 E7}
set least_used 0.6
set failures 0

set period [get_property [get_clocks core_clk] period]
puts [format "%-4s %-10s %9s %10s %9s %8s %7s  %s" edge stage registers arrival_ns slack_ns used_ns used startpoint]
foreach {edge name patterns} $stages {
  set registers [get_cells -quiet $patterns]
  if {[llength $registers] == 0} {
    puts [format "%-4s %-10s no register matches %s" $edge $name $patterns]
    incr failures
    continue
  }
  set ends [get_pins -of_objects $registers -filter "lib_pin_name == D"]
  set paths [find_timing_paths -to $ends -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    puts [format "%-4s %-10s no timed path" $edge $name]
    incr failures
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set arrival [get_property [lindex [get_property $path points] end] arrival]
  set used [expr {$period - $slack}]
  set start [get_full_name [get_property $path startpoint]]
  puts [format "%-4s %-10s %9d %10.3f %9.3f %8.3f %6.0f%%  %s" $edge $name [llength $registers] \
    $arrival $slack $used [expr {100.0 * $used / $period}] $start]
  if {[lsearch -exact $balanced $edge] >= 0 && $used < $least_used * $period} {
    puts [format "%-4s %-10s leaves %.0f%% of the period unused, more than %.0f%%" $edge $name \
      [expr {100.0 * $slack / $period}] [expr {100.0 * (1.0 - $least_used)}]]
    incr failures
  }
}

if {$failures > 0} {
  puts "STAGE CHECK FAIL: $failures stages"
  exit 1
}
puts "STAGE CHECK PASS"
