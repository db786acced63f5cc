# Port slacks and clock insertion of the block at one corner, from its netlist or from its timing model
set corner $::env(CHECK_CORNER)
set role $::env(CHECK_ROLE)
set netlist $::env(CHECK_NETLIST)
set work $::env(CHECK_WORK)
set design smiltene_eps
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C fast fast_1p32V_m55C}

proc row { name result detail } {
  puts [list row $name $result $detail]
}

# Ports as the netlist declares them, in order: {direction range name}
proc netlist_ports { netlist design } {
  set channel [open $netlist r]
  set ports {}
  set inside 0
  while { [gets $channel line] >= 0 } {
    if { [regexp "^module $design\\M" $line] } {
      set inside 1
    } elseif { $inside && [regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;} $line -> direction range name] } {
      lappend ports [list $direction [string trim $range] $name]
    } elseif { $inside && [regexp {^\s*(wire|endmodule|[a-z0-9_]+\s+\S+\s*\()} $line] } {
      break
    }
  }
  close $channel
  if { $ports eq {} } {
    error "no port declarations of $design in $netlist"
  }
  return $ports
}

proc port_bits { ports } {
  set bits {}
  foreach port $ports {
    lassign $port direction range name
    if { [regexp {\[(\d+):(\d+)\]} $range -> msb lsb] } {
      for { set index [expr { min($msb, $lsb) }] } { $index <= max($msb, $lsb) } { incr index } {
        dict set bits "$name\[$index\]" $direction
      }
    } else {
      dict set bits $name $direction
    }
  }
  return $bits
}

# Plain budgets of the interface, against the ideal clocks at the ports
proc interface_constraints { } {
  create_clock -name core_clk -period [dict get $::env(CHECK_PERIODS) core_clk] [get_ports core_clk]
  create_clock -name axi_clk -period [dict get $::env(CHECK_PERIODS) axi_clk] [get_ports axi_clk]
  set_clock_uncertainty -setup 0.25 [all_clocks]
  set_clock_uncertainty -hold 0.05 [all_clocks]
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  set test_controls [get_ports {scan_mode scan_en}]
  set_case_analysis 0 $test_controls
  set_load 0.01 [all_outputs]

  set_input_delay -clock core_clk -max 3.3 [get_ports s_axis_*]
  set_input_delay -clock core_clk -min 0 [get_ports s_axis_*]
  set_output_delay -clock core_clk -max 3.75 [get_ports m_axis_*]
  set_output_delay -clock core_clk -min 0 [get_ports m_axis_*]

  set south_inputs [get_ports -filter "direction == input" {s_axi_* scan_in*}]
  set south_outputs [get_ports -filter "direction == output" {s_axi_* scan_out*}]
  set_input_delay -clock axi_clk -max 8.3 $south_inputs
  set_input_delay -clock axi_clk -min 0 $south_inputs
  set_output_delay -clock axi_clk -max 8.3 $south_outputs
  set_output_delay -clock axi_clk -min 0 $south_outputs

  # The resets have no budget, so they launch at their own clock's edge. Removal is not timed, as in
  # the functional mode that the model is written in.
  set_input_delay -clock core_clk 0 [get_ports core_rst_n]
  set_input_delay -clock axi_clk 0 [get_ports axi_rst_n]
  set resets [get_ports {core_rst_n axi_rst_n}]
  set_false_path -hold -from $resets

  # Propagated clocks also in the wrapper, where the ports drive the model's clock pins directly. With
  # ideal clocks, static timing takes the model's insertion delay off every arc, as if the chip's tree
  # had balanced it away.
  set_propagated_clock [all_clocks]
}

proc port_clock { name } {
  if { [string match s_axis_* $name] || [string match m_axis_* $name] || $name eq "core_rst_n" } {
    return core_clk
  }
  return axi_clk
}

# Worst slack of the paths from an input or to an output, or - where there is none
proc port_slack { port delay } {
  if { [get_property $port direction] eq "input" } {
    set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  }
  if { $ends eq {} } {
    return -
  }
  set worst [tcl::mathfunc::min {*}[lmap end $ends {$end slack}]]
  return [format %.4f [sta::time_sta_ui $worst]]
}

set ports [netlist_ports $netlist $design]
set bits [port_bits $ports]
set clocks {core_clk axi_clk}

if { $role eq "netlist" } {
  read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
  read_liberty $kit/sg13g2_sram/lib/$::env(SRAM_NAME)_[dict get $sram_corners $corner].lib
  read_verilog $netlist
  link_design $design

  # The netlist leaves out the antenna diodes, which the SPEF still names.
  sta::redirect_string_begin
  set failed [catch { read_spef $::env(CHECK_SPEF) } message]
  set text [sta::redirect_string_end]
  set diodes 0
  set complaints {}
  foreach line [split $text "\n"] {
    if { [regexp {(instance|net) ANTENNA_\S+ not found} $line] } {
      incr diodes
    } elseif { [regexp {^(Warning|Error)} $line] } {
      lappend complaints $line
    }
  }
  if { $failed || $complaints ne {} } {
    row "$corner parasitics" FAIL "[llength $complaints] complaints: [lindex $complaints 0] $message"
    exit 1
  }
  row "$corner parasitics" pass "[file tail $::env(CHECK_SPEF)] read, $diodes lines on antenna diodes skipped"
} else {
  # Wrapper around one instance, with every port brought out
  set wrapper $work/${design}_wrapper.v
  set channel [open $wrapper w]
  puts $channel "module ${design}_wrapper ([join [lmap port $ports {lindex $port 2}] {, }]);"
  foreach port $ports {
    lassign $port direction range name
    puts $channel "  $direction [string trim "$range $name"];"
  }
  set connections [lmap port $ports {set name [lindex $port 2]; string cat . $name ( $name )}]
  puts $channel "  $design u_block ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel

  sta::redirect_string_begin
  set failed [catch {
    read_liberty $::env(CHECK_LIB)
    read_verilog $wrapper
    link_design ${design}_wrapper
  } message]
  set text [sta::redirect_string_end]
  set complaints [lsearch -all -inline -regexp [split $text "\n"] {^(Warning|Error)}]
  if { $failed } {
    lappend complaints $message
  }
  if { $complaints ne {} } {
    row "$corner read" FAIL "[llength $complaints] complaints, first: [lindex $complaints 0]"
    exit 1
  }

  # Ports of the model against the netlist's
  set cell [get_lib_cells $design/$design]
  set model_bits {}
  set iterator [$cell liberty_port_iterator]
  while { [$iterator has_next] } {
    set port [$iterator next]
    if { [$port is_bus] } {
      set members [$port member_iterator]
      while { [$members has_next] } {
        set member [$members next]
        dict set model_bits [$member name] [sta::liberty_port_direction $member]
      }
      $members finish
    } elseif { ![$port is_pwr_gnd] } {
      dict set model_bits [$port name] [sta::liberty_port_direction $port]
    }
  }
  $iterator finish
  set differences {}
  dict for {name direction} $bits {
    if { ![dict exists $model_bits $name] } {
      lappend differences "$name missing"
    } elseif { [dict get $model_bits $name] ne $direction } {
      lappend differences "$name is [dict get $model_bits $name]"
    }
  }
  foreach name [dict keys $model_bits] {
    if { ![dict exists $bits $name] } {
      lappend differences "$name not in the netlist"
    }
  }
  if { $differences eq {} } {
    row "$corner pins" pass "[dict size $bits] pins, as in the netlist"
  } else {
    row "$corner pins" FAIL [join [lrange $differences 0 9] ", "]
  }
}
interface_constraints

# Port slacks, setup and hold
set output [open $::env(CHECK_OUT) w]
foreach name [dict keys $bits] {
  if { $name in $clocks } {
    continue
  }
  set port [get_ports $name]
  puts $output [list $name [port_clock $name] [port_slack $port max] [port_slack $port min]]
}

# Clock insertion: the model's clock tree path arcs, or the netlist's arrival at the register and SRAM
# clock pins (the SRAMs' BIST clocks are tied off). The arcs carry no derate, so neither does the netlist.
if { $role eq "netlist" } {
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
}
foreach clock $clocks {
  if { $role eq "netlist" } {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      if { ![string match *BIST* [get_full_name $pin]] } {
        lappend arrivals [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
      }
    }
    if { $arrivals eq {} } {
      error "$clock reaches no register"
    }
    set least [format %.4f [tcl::mathfunc::min {*}$arrivals]]
    set most [format %.4f [tcl::mathfunc::max {*}$arrivals]]
  } else {
    sta::redirect_string_begin
    report_clock_latency -include_internal_latency -clock $clock -digits 4
    set report [sta::redirect_string_end]
    set least -
    set most -
    set rising 0
    foreach line [split $report "\n"] {
      if { [string match "rise -> rise*" $line] } {
        set rising 1
      } elseif { $rising && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+internal clock latency} $line -> least most] } {
        break
      }
    }
  }
  puts $output [list $clock insertion $least $most]
}
close $output
puts "timing written"
