# Worst hold (DELAY=min) or setup (DELAY=max) endpoints of the final layout: CHECK_LEFS, DEF, SPEF, CORNER (slow
# or fast), SDC, [COUNT], [THROUGH: a file of instance names, one a line, whose outputs the paths pass],
# [SLACK_MAX: paths with more slack are left out, 10 ns by default]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set corner $::env(CORNER)
set corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C fast fast_1p32V_m55C}
set count 10
if {[info exists ::env(COUNT)]} {
  set count $::env(COUNT)
}
set slack_max 10.0
if {[info exists ::env(SLACK_MAX)]} {
  set slack_max $::env(SLACK_MAX)
}
set delay min
if {[info exists ::env(DELAY)]} {
  set delay $::env(DELAY)
}

read_liberty $platform/sg13g2_stdcell_[dict get $corners $corner].lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$::env(SRAM_NAME)_[dict get $sram_corners $corner].lib
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

# Clock pin of the register or SRAM port that a data pin belongs to
proc clock_pin {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return ""
  }
  set instance [get_cells -of_objects $pin]
  set clocks [get_pins -quiet -of_objects $instance -filter "is_clock==1"]
  if {[regexp {/([AB])_[A-Z]+(\[[0-9]+\])?$} $name -> side]} {
    set clocks [get_pins -quiet [get_full_name $instance]/${side}_CLK]
  }
  return [lindex $clocks 0]
}

# Paths first, then clock arrivals, since an arrival query can invalidate the path list
set rows {}
set through {}
if {[info exists ::env(THROUGH)] && $::env(THROUGH) ne ""} {
  set names {}
  set file [open $::env(THROUGH) r]
  while {[gets $file line] >= 0} {
    if {[string trim $line] ne ""} {
      lappend names [string trim $line]
    }
  }
  close $file
  set cells [get_cells $names]
  if {[llength $cells] != [llength $names]} {
    puts "THROUGH names [llength $names] instances, of which [llength $cells] are in the layout"
    exit 1
  }
  set through [list -through [get_pins -of_objects $cells -filter "direction==output"]]
}
foreach path [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 \
                -sort_by_slack -slack_max $slack_max {*}$through] {
  set cells {}
  set arrival 0.0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      set instance [get_cells -of_objects $pin]
      lappend cells "[get_full_name $instance]:[get_property [get_property $instance liberty_cell] name]"
    }
  }
  lappend rows [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]] $arrival [lrange $cells 1 end]]
}
if {[llength $rows] == 0} {
  puts "no $delay path found"
  exit 1
}

puts [format "%-7s %-40s %-50s %7s %7s %7s  %s" slack startpoint endpoint launch capture arrival "data path cells"]
foreach row [lsort -real -index 0 $rows] {
  lassign $row slack start end arrival cells
  set launch port
  set start_clock [clock_pin $start]
  if {$start_clock ne ""} {
    set launch [format %.3f [get_property $start_clock arrival_${delay}_rise]]
  }
  set capture port
  set end_clock [clock_pin $end]
  if {$end_clock ne ""} {
    set capture [format %.3f [get_property $end_clock arrival_[dict get {min max max min} $delay]_rise]]
  }
  puts [format "%-7.3f %-40s %-50s %7s %7s %7.3f  %s" $slack $start $end $launch $capture $arrival [join $cells " "]]
}
