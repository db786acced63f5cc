# Stage checks for CI, and the DEF that the open tools read

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(CHECK_DATABASE)

# Outside the flow, openroad cannot read the flow's databases, so a layout given as CHECK_DEF is read
# with CHECK_LEFS instead, and CHECK_DATABASE only names its stage.
set from_def [expr { [info exists ::env(CHECK_DEF)] && $::env(CHECK_DEF) ne "" }]
if { $from_def } {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
} else {
  read_db $::env(RESULTS_DIR)/$stage.odb
}
set failures {}

# Until global placement the scan pins are open and the cells unplaced, so
# the floorplan is held only to its constraints, macros and supply pins.
set placed [expr { ![string match 2_* $stage] }]

# Constraints: the committed SDC, where a name that matches nothing is an error
utl::redirectStringBegin
read_sdc $::env(SDC_FILE)
set messages [utl::redirectStringEnd]
puts $messages
foreach line [split $messages "\n"] {
  if { [regexp {WARNING STA-\d+|ERROR} $line] } {
    lappend failures "sdc: $line"
  }
}

# Timing setup: unconstrained endpoints, missing clocks, loops and the like.
# Inputs without an input delay are not listed, because the asynchronous
# resets are bounded by a maximum delay alone. The timer counts the first
# synchroniser stages behind them as unconstrained all the same, so an
# endpoint that a path exception bounds is let through. Unused spare cells
# (spare_*, a flop among them only with its D on a tie net or open) are
# outside the function, so their endpoints are let through by name and
# counted. With their inputs on tie-low cells the timer takes them as
# constants and lists none, but a spare input left open is listed. A spare
# flop in use is checked as any other flop.
proc unused_spare { inst } {
  if { $inst == "NULL" } {
    return 0
  }
  set data [$inst findITerm D]
  if { $data == "NULL" || [$data getNet] == "NULL" } {
    return 1
  }
  foreach iterm [[$data getNet] getITerms] {
    if { [$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi} } {
      return 1
    }
  }
  return 0
}
utl::redirectStringBegin
if { $placed } {
  check_setup -verbose -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops -generated_clocks
} else {
  check_setup -verbose -no_output_delay -multiple_clock -no_clock -loops -generated_clocks
}
set messages [utl::redirectStringEnd]
puts $messages
set section ""
set spare_endpoints 0
set spare_cells [dict create]
foreach line [split $messages "\n"] {
  if { [regexp {^(Warning|Error)} $line] } {
    set section $line
    if { ![string match "*unconstrained endpoints*" $line] } {
      lappend failures "setup: $line"
    }
  } elseif { [string match "*unconstrained endpoints*" $section] && [regexp {^\s+(\S+)} $line -> endpoint] } {
    set pin [get_pins -quiet $endpoint]
    if { $pin != "" } {
      set cell [get_full_name [get_cells -of_objects $pin]]
      if { [string match spare_* $cell] && [unused_spare [[ord::get_db_block] findInst $cell]] } {
        incr spare_endpoints
        dict incr spare_cells $cell
        continue
      }
    } else {
      set pin [get_ports -quiet $endpoint]
    }
    set paths [find_timing_paths -to $pin]
    if { $paths == {} || [get_property [lindex $paths 0] slack] == "INF" } {
      lappend failures "setup: unconstrained endpoint $endpoint"
    } else {
      puts "bounded by a path exception: $endpoint"
    }
  }
}

if { $placed } {
  set spares 0
  set used_spares 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match spare_* [$inst getName]] } {
      incr spares
      if { [[$inst getMaster] findMTerm D] != "NULL" && ![unused_spare $inst] } {
        incr used_spares
      }
    }
  }
  puts "$spare_endpoints unconstrained endpoints of [dict size $spare_cells] unused spare cells (spare_*) passed by\
    name, of $spares spare cells in the layout"
  puts "$used_spares spare flops in use (D on a logic net) checked as any other flop, not passed by name"
}

# Legal placement, macros included
if { $placed && [catch { check_placement -verbose } message] } {
  lappend failures "placement: $message"
}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && ![$inst isFixed] } {
    lappend failures "macro: [$inst getName] is not fixed"
  }
}

# Every supply net reaches its pins
foreach net [$block getNets] {
  if { $placed && [$net getSigType] in {POWER GROUND} } {
    if { [catch { check_power_grid -net [$net getName] } message] } {
      lappend failures "grid: [$net getName] $message"
    }
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}

if { !$from_def } {
  write_def $::env(RESULTS_DIR)/$stage.def
}

if { $failures != {} } {
  foreach failure [lrange $failures 0 49] {
    puts "FAIL $failure"
  }
  utl::error FLW 30 "$stage: [llength $failures] check failures."
}
puts "PASS $stage checks"
