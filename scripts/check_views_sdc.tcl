# One mode's written constraints, read on the netlist at the slow corner
set mode $::env(CHECK_MODE)
set sdc $::env(CHECK_SDC)
set periods $::env(CHECK_PERIODS)
set design smiltene_eps
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

proc row { name result detail } {
  puts [list row $name $result $detail]
}

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/$::env(SRAM_NAME)_slow_1p08V_125C.lib
read_verilog $::env(CHECK_NETLIST)
link_design $design

# Every warning counts, so that a constraint that matches nothing fails here.
sta::redirect_string_begin
set failed [catch { read_sdc $sdc } message]
set text [sta::redirect_string_end]
set complaints [lsearch -all -inline -regexp [split $text "\n"] {^(Warning|Error)}]
if { $failed } {
  lappend complaints $message
}
if { $complaints eq {} } {
  row "$mode read" pass "[file tail $sdc] read on the netlist without a warning"
} else {
  row "$mode read" FAIL "[llength $complaints] complaints, first: [lindex $complaints 0]"
}

# Clocks on their ports, with the mode's periods
set found {}
set misses {}
dict for {name period} $periods {
  set clock [get_clocks -quiet $name]
  if { $clock eq "" } {
    lappend misses "no $name"
    continue
  }
  set actual [get_property $clock period]
  set sources [lmap pin [get_property $clock sources] {get_full_name $pin}]
  if { abs($actual - $period) > 1e-4 } {
    lappend misses "$name period $actual, not $period"
  }
  if { $sources ne [list $name] } {
    lappend misses "$name on $sources"
  }
  lappend found [format "%s %g ns" $name $actual]
}
if { $misses eq {} } {
  row "$mode clocks" pass [join $found ", "]
} else {
  row "$mode clocks" FAIL [join $misses ", "]
}
puts "constraints read"
