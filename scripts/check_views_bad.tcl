# Each check of the views, run on a copy with one fault, must fail where the fault lies
set design smiltene_eps
if { [info exists ::env(CHECK_NAME)] } {
  set design $::env(CHECK_NAME)
}
set views [file normalize $::env(CHECK_VIEWS)]
set work [file normalize $::env(CHECK_WORK)]
set bad $work/bad
set scripts [file dirname [file normalize [info script]]]

proc read_text { file } {
  set channel [open $file r]
  fconfigure $channel -translation binary
  set text [read $channel]
  close $channel
  return $text
}

proc write_text { file text } {
  set channel [open $file w]
  fconfigure $channel -translation binary
  puts -nonewline $channel $text
  close $channel
}

# Position of a pattern after a start, or an error, so that an edit that finds nothing stops the run
proc find { text pattern { start 0 } } {
  set at [string first $pattern $text $start]
  if { $at < 0 } {
    error "'$pattern' not found"
  }
  return $at
}

# The first RECT after a start, with its four coordinates moved
proc move_rect { text start dx dy } {
  if { ![regexp -start $start -indices {RECT\s+([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+)} $text -> x1 y1 x2 y2] } {
    error "no RECT after $start"
  }
  foreach range [lreverse [list $x1 $y1 $x2 $y2]] delta [lreverse [list $dx $dy $dx $dy]] {
    set value [expr { [string range $text {*}$range] + $delta }]
    set text [string replace $text {*}$range [format %.3f $value]]
  }
  return $text
}

# A Liberty group from its opening line to its closing brace
proc group_end { text start } {
  set depth 0
  for { set index [find $text "\{" $start] } { $index < [string length $text] } { incr index } {
    set char [string index $text $index]
    if { $char eq "\{" } {
      incr depth
    } elseif { $char eq "\}" } {
      incr depth -1
      if { $depth == 0 } {
        return $index
      }
    }
  }
  error "group at $start never closes"
}

proc drop_timing { text pin type } {
  set pin_at [find $text "pin(\"$pin\")"]
  set type_at [find $text "timing_type : $type;" $pin_at]
  set group_at [string last "timing() \{" $text $type_at]
  if { $group_at < $pin_at } {
    error "no $type group in pin $pin"
  }
  set line_at [expr { [string last "\n" $text $group_at] + 1 }]
  return [string replace $text $line_at [expr { [group_end $text $group_at] + 1 }]]
}

# name, view, sections to run, check expected to fail, edit of the view's text. The compare cases set
# the copy against the view itself, and the unchanged copy must pass there.
set cases {
  {pin_moved lef lef {lef ports} {
    move_rect $text [find $text "PIN s_axis_tvalid\n"] 0 2
  }}
  {pin_on_unknown_layer lef lef {lef read} {
    set at [find $text "LAYER " [find $text "PORT" [find $text "PIN s_axis_tvalid\n"]]]
    string replace $text $at [find $text " ;" $at]-1 "LAYER Metal9"
  }}
  {outline_wider lef lef {lef outline} {
    regexp -indices {SIZE ([0-9.]+) BY} $text -> width
    string replace $text {*}$width [format %.3f [expr { [string range $text {*}$width] + 1 }]]
  }}
  {supply_pin_moved lef lef {lef supply} {
    move_rect $text [find $text "PIN VDD\n"] 5 0
  }}
  {obstruction_dropped lef lef {lef obstructions} {
    set at [find $text "LAYER Metal3 ;" [find $text "\n  OBS\n"]]
    set line_at [expr { [string last "\n" $text $at] + 1 }]
    string replace $text $line_at [find $text "LAYER" [expr { $at + 5 }]]-1 "    "
  }}
  {shape_on_topmetal2 lef lef {lef TopMetal2} {
    set at [expr { [find $text "\n  OBS\n"] + 7 }]
    string cat [string range $text 0 $at-1] "    LAYER TopMetal2 ;\n     RECT  0 0 10 10 ;\n" \
      [string range $text $at end]
  }}
  {pin_obstructed lef lef {lef pin access} {
    set start [find $text "\n  OBS\n"]
    set end [find $text "\n  END\n" $start]
    regexp {SIZE ([0-9.]+) BY ([0-9.]+)} $text -> width height
    set layers {}
    foreach {match layer} [regexp -all -inline {LAYER (\S+) ;} [string range $text $start $end]] {
      if { $layer ni $layers } {
        lappend layers $layer
      }
    }
    set section "\n  OBS\n"
    foreach layer $layers {
      append section "    LAYER $layer ;\n     RECT  0 0 $width $height ;\n"
    }
    string replace $text $start $end $section
  }}
  {obstruction_gap lef lef {lef cover} {
    set at [find $text "RECT" [find $text "LAYER TopMetal1 ;" [find $text "\n  OBS\n"]]]
    string replace $text [expr { [string last "\n" $text $at] + 1 }] [find $text "\n" $at]
  }}
  {unchanged_copy lef compare none {
    set text
  }}
  {compared_pin_moved lef compare {compare pins} {
    move_rect $text [find $text "PIN s_axis_tvalid\n"] 0 2
  }}
  {tool_header lef headers headers {
    string replace $text 0 [find $text "\n"] "# generated-by: another tool\n"
  }}
  {setup_arc_removed slow.lib slow {slow ports} {
    drop_timing $text s_axis_tvalid setup_rising
  }}
  {insertion_arc_removed slow.lib slow {slow insertion} {
    drop_timing $text core_clk max_clock_tree_path
  }}
  {spare_pin slow.lib slow {slow pins} {
    set at [find $text "    pin(\"axi_clk\")"]
    string cat [string range $text 0 $at-1] \
      "    pin(\"spare\") \{\n      direction : input;\n      capacitance : 0.001;\n    \}\n" \
      [string range $text $at end]
  }}
  {model_cut_short fast.lib fast {fast read} {
    string range $text 0 [expr { [string length $text] / 2 }]
  }}
  {foreign_parasitics slow.spef slow {slow parasitics} {
    set header [string range $text 0 [find $text "*NAME_MAP"]-1]
    string cat $header "*D_NET no_such_net 0.001\n*CONN\n*I no_such_cell:A I\n*END\n"
  }}
  {sourced_constraints func.sdc sdc {func text} {
    string replace $text [find $text "\n"] [find $text "\n"] "\nsource /opt/signoff/sdc.tcl\n"
  }}
  {unmatched_constraint func.sdc sdc {func read} {
    string cat $text "set_input_delay 1.0 -clock core_clk \[get_ports no_such_port\]\n"
  }}
  {shift_period shift.sdc sdc {shift clocks} {
    regsub {create_clock -name core_clk -period [0-9.]+} $text {create_clock -name core_clk -period 20.0000}
  }}
}

set results {}
set missed 0
foreach entry $cases {
  lassign $entry name view sections expected edit
  set folder $bad/$name
  file delete -force $folder
  file mkdir $folder/views $folder/work
  foreach file [glob -directory $views *] {
    file link -symbolic $folder/views/[file tail $file] $file
  }
  set suffix [expr { $view eq "lef" ? ".lef" : "_$view" }]
  set target $folder/views/$design$suffix
  set text [read_text $views/$design$suffix]
  file delete $target
  write_text $target [eval $edit]

  set ::env(CHECK_VIEWS) $folder/views
  set ::env(CHECK_WORK) $folder/work
  set ::env(CHECK_SECTIONS) $sections
  if { $sections eq "compare" } {
    set failed [catch { exec tclsh $scripts/check_views_compare.tcl $views/$design$suffix $target 2>@1 } output]
  } else {
    set failed [catch { exec tclsh $scripts/check_views.tcl 2>@1 } output]
  }
  write_text $folder/check.log $output
  set failures {}
  regexp -line {^FAILED: (.*)$} $output -> failures
  set failures [split [string map {", " ","} $failures] ","]
  if { $expected eq "none" } {
    set result [expr { $failed || $failures ne {} ? "FAILED" : "passed" }]
  } elseif { $failed && $expected in $failures } {
    set result caught
  } else {
    set result MISSED
  }
  if { $result ni {caught passed} } {
    incr missed
  }
  lappend results [list $name "$design$suffix" $expected $result [join $failures ", "]]
}

puts [format "%-22s %-22s %-16s %-7s %s" "bad copy" view "expected check" result "checks failed"]
foreach entry $results {
  puts [format "%-22s %-22s %-16s %-7s %s" {*}$entry]
}
set controls [llength [lsearch -all -index 3 $cases none]]
if { $missed } {
  puts "views check on bad copies: $missed of [llength $cases] cases went wrong"
  exit 1
}
puts "views check on bad copies: all [expr { [llength $cases] - $controls }] caught, and the unchanged copy passed"
