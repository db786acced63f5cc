# Sinks of the window, delay line and direction flops after placement

# CHECK_PLACED names the DEF, CHECK_CONFIG the settings, CHECK_LEFS the LEFs.
set placed_def $::env(CHECK_PLACED)
set config_file $::env(CHECK_CONFIG)
source [file join [file dirname [info script]] settings.tcl]
read_settings $config_file
set limit [setting FANOUT_LIMIT]

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $placed_def
set block [ord::get_db_block]

proc signal_iterms { inst direction } {
  set found {}
  foreach iterm [$inst getITerms] {
    if { ($direction == "in" && [$iterm isInputSignal]) || ($direction == "out" && [$iterm isOutputSignal]) } {
      lappend found $iterm
    }
  }
  return $found
}

# Sinks of a net: every input pin and output port it reaches, counted
# through buffers, inverters and delay cells, which repair puts in and which
# do not change what the flop drives.
proc sinks { net } {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set outputs [signal_iterms $inst out]
    if { [llength [signal_iterms $inst in]] == 1 && [llength $outputs] == 1 && [[lindex $outputs 0] getNet] != "NULL" } {
      incr count [sinks [[lindex $outputs 0] getNet]]
    } else {
      incr count
    }
  }
  return $count
}

set worst {}
set failed 0
foreach group [setting FANOUT_GROUPS] {
  lassign [split $group =] group_name pattern
  set flops 0
  set over 0
  set most 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master findMTerm CLK] == "NULL" || [$master findMTerm Q] == "NULL" } {
      continue
    }
    if { ![string match $pattern [$inst getName]] } {
      continue
    }
    incr flops
    set count 0
    foreach iterm [signal_iterms $inst out] {
      if { [$iterm getNet] != "NULL" } {
        incr count [sinks [$iterm getNet]]
      }
    }
    set most [expr { max($most, $count) }]
    lappend worst [list $count [$inst getName]]
    if { $count > $limit } {
      incr over
    }
  }
  if { $flops == 0 } {
    puts "FAIL $group_name: no flop matches $pattern"
    incr failed
  } elseif { $over > 0 } {
    puts "FAIL $group_name: $over of $flops flops drive more than $limit sinks (most $most)"
    incr failed
  } else {
    puts "pass $group_name: $flops flops, at most $most sinks"
  }
}

puts "Flops with the most sinks:"
foreach entry [lrange [lsort -integer -decreasing -index 0 $worst] 0 19] {
  puts [format "  %4d  %s" {*}$entry]
}
if { $failed } {
  puts "check_fanout: $failed groups failed"
  exit 1
}
puts "check_fanout: all passed"
