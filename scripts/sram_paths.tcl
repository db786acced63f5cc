# Worst setup (DELAY=max) or hold (DELAY=min) slack of each SRAM's inputs and of its read into the capture flops,
# on a routed layout: CHECK_LEFS, DEF, SPEF, CORNER (slow or fast), SDC
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set corner $::env(CORNER)
set delay $::env(DELAY)
set corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C fast fast_1p32V_m55C}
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

# Worst slack and its pin over paths to (-to) or from (-from) each of a set of pins, one pin at a time
proc worst {pins direction} {
  global delay
  set best ""
  foreach pin $pins {
    foreach path [find_timing_paths $direction $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$best eq "" || $slack < [lindex $best 0]} {
        set best [list $slack [get_full_name $pin]]
      }
    }
  }
  return $best
}

set failures 0
set srams [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*"]
if {[llength $srams] == 0} {
  puts "SRAM PATHS FAIL: no SRAM instance"
  exit 1
}
puts [format "%-6s %-5s %-44s %10s %-28s %10s %s" corner check SRAM inputs_ns "worst input" read_ns "worst read pin"]
foreach sram $srams {
  set name [get_full_name $sram]
  # The functional inputs of the two ports; BIST, delay and test pins are tied and untimed
  set inputs {}
  foreach pattern {A_ADDR* A_DIN* A_BM* A_MEN A_WEN A_REN B_ADDR* B_DIN* B_BM* B_MEN B_WEN B_REN} {
    foreach pin [get_pins -quiet $name/$pattern] {
      if {[llength [get_nets -quiet -of_objects $pin]] > 0} {
        lappend inputs $pin
      }
    }
  }
  set worst_in [worst $inputs -to]
  set worst_out [worst [get_pins -quiet $name/*_DOUT*] -from]
  if {$worst_in eq "" || $worst_out eq ""} {
    puts "$name: no timed input or read path"
    incr failures
    continue
  }
  puts [format "%-6s %-5s %-44s %10.3f %-28s %10.3f %s" $corner [dict get {max setup min hold} $delay] $name \
    {*}$worst_in {*}$worst_out]
}
if {$failures > 0} {
  puts "SRAM PATHS FAIL"
  exit 1
}
puts "SRAM PATHS DONE"
