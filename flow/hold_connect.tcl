# HOLD change: the plan's connections, made on the loaded layout

proc hold_error { message } {
  utl::error FLW 110 "HOLD change: $message"
}

# Connections of the plan, returning the nets whose pins changed
# Names are taken from the line as they are, since a list command would read their backslashes.
proc hold_connect { block path } {
  set changed [dict create]
  set plan [open $path]
  while { [gets $plan line] >= 0 } {
    if { [string match "#*" $line] || $line eq "" } {
      continue
    }
    set fields [split $line " "]
    switch [lindex $fields 0] {
      net {
        set name [lindex $fields 1]
        if { [$block findNet $name] ne "NULL" } {
          hold_error "net $name exists already"
        }
        odb::dbNet_create $block $name
        dict set changed $name 1
      }
      connect {
        lassign $fields - inst_name pin_name net_name
        set inst [$block findInst $inst_name]
        if { $inst eq "NULL" } {
          hold_error "no cell $inst_name"
        }
        set iterm [$inst findITerm $pin_name]
        if { $iterm eq "NULL" } {
          hold_error "no pin $pin_name on $inst_name"
        }
        set net [$block findNet $net_name]
        if { $net eq "NULL" } {
          hold_error "no net $net_name"
        }
        if { [$net getSigType] in {POWER GROUND CLOCK} } {
          hold_error "$inst_name/$pin_name would join [$net getSigType] net $net_name"
        }
        # Spares are kept from the tools' repairs, and stay so once used
        set keep [$inst isDoNotTouch]
        if { $keep && ![string match spare_* $inst_name] } {
          hold_error "$inst_name is not a spare and is kept from changes"
        }
        $inst setDoNotTouch 0
        set old [$iterm getNet]
        if { $old ne "NULL" } {
          if { [$old getSigType] in {POWER GROUND CLOCK} } {
            hold_error "$inst_name/$pin_name would leave [$old getSigType] net [$old getName]"
          }
          dict set changed [$old getName] 1
          $iterm disconnect
        }
        $iterm connect $net
        $inst setDoNotTouch $keep
        dict set changed $net_name 1
      }
      default {
        hold_error "plan line not understood: $line"
      }
    }
  }
  close $plan
  return $changed
}
