# Utilization, cell counts and timing of a placed or routed database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(FIGURES_DATABASE)
read_db $::env(RESULTS_DIR)/$stage.odb

# From the clock tree on, clocks are propagated and port budgets follow them;
# a routed stage is timed with its extracted parasitics.
set ::clock_tree_built [regexp {^[4-6]_} $stage]
read_sdc $::env(SDC_FILE)
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
if { [file exists $::env(RESULTS_DIR)/$stage.spef] } {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set micron [$block getDefUnits]
proc area { master } {
  set micron [[ord::get_db_block] getDefUnits]
  return [expr { double([$master getWidth]) * [$master getHeight] / $micron / $micron }]
}

# Area by kind of cell
set kinds [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  set output_net NULL
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      set output_net [$iterm getNet]
    }
  }
  if { [$master isBlock] } {
    set kind sram
  } elseif { [string match *antenna* [$master getName]] } {
    set kind antenna_diode
  } elseif { [string match *fill* [$master getName]] || [string match *decap* [$master getName]] } {
    set kind fill
  } elseif { $output_net != "NULL" && [$output_net getSigType] eq "CLOCK" && $cell != "" && [get_property $cell is_buffer] } {
    set kind clock_buffer
  } elseif { [$master findMTerm SCD] != "NULL" } {
    set kind scan_flop
  } elseif { [$master findMTerm GATE_N] != "NULL" } {
    set kind lockup_latch
  } elseif { [$master findMTerm GCLK] != "NULL" } {
    set kind clock_gate
  } elseif { $cell != "" && [get_property $cell is_buffer] } {
    set kind buffer
  } elseif { $cell != "" && [get_property $cell is_inverter] } {
    set kind inverter
  } elseif { [lsearch -exact [lmap iterm [$inst getITerms] {$iterm isOutputSignal}] 1] < 0 } {
    set kind fill
  } elseif { [lsearch -exact [lmap iterm [$inst getITerms] {$iterm isInputSignal}] 1] < 0 } {
    set kind tie
  } else {
    set kind logic
  }
  dict update kinds $kind entry {
    lassign [expr { [info exists entry] ? $entry : {0 0.0} }] count sum
    set entry [list [incr count] [expr { $sum + [area $master] }]]
  }
}
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / $micron / $micron }]
set total 0.0
set cells 0
puts [format "%-14s %8s %12s" kind cells "area um2"]
foreach kind [lsort [dict keys $kinds]] {
  lassign [dict get $kinds $kind] count sum
  puts [format "%-14s %8d %12.0f" $kind $count $sum]
  set total [expr { $total + $sum }]
  if { $kind ni {sram fill antenna_diode} } {
    incr cells $count
  }
}
set fill 0.0
foreach kind {fill antenna_diode} {
  if { [dict exists $kinds $kind] } {
    set fill [expr { $fill + [lindex [dict get $kinds $kind] 1] }]
  }
}
puts [format "%-14s %8d %12.0f" "placed cells" $cells [expr { $total - $fill - [lindex [dict get $kinds sram] 1] }]]
puts [format "core %.0f um2, utilization %.2f%% without fill" $core_area [expr { 100.0 * ($total - $fill) / $core_area }]]

# Timing at each corner, with the SDC's derates and uncertainty
foreach scene [sta::scenes] {
  puts [format "%-5s setup WNS %7.3f ns  TNS %9.3f ns   hold WNS %7.3f ns  TNS %9.3f ns" [$scene name] \
    [expr { 1e9 * [sta::worst_slack_scene $scene max] }] [expr { 1e9 * [sta::total_negative_slack_scene_cmd $scene max] }] \
    [expr { 1e9 * [sta::worst_slack_scene $scene min] }] [expr { 1e9 * [sta::total_negative_slack_scene_cmd $scene min] }]]
}
report_checks -path_delay max -scenes slow -group_path_count 3 -format end
report_checks -path_delay min -scenes fast -group_path_count 3 -format end
