# Clock tree preparation: the core clock gate at the die centre, SRAM clocks apart

set block [ord::get_db_block]

proc clock_gates_on { net } {
  set gates {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [[$iterm getMTerm] getName] == "CLK" && [$inst findITerm GCLK] != "NULL" } {
      lappend gates $inst
    }
  }
  return $gates
}

# The gate that stops the datapath drives nearly every register. Placed at
# the centre of the die, it becomes the end of a trunk that the tree builder
# runs up from the core_clk pin on the south edge, and the root of a tree
# that reaches all parts of the die alike.
set core_gate ""
set most 0
foreach gate [clock_gates_on [[$block findBTerm $::env(CTS_CORE_CLOCK_PORT)] getNet]] {
  set fanout [llength [[[$gate findITerm GCLK] getNet] getITerms]]
  if { $fanout > $most } {
    set core_gate $gate
    set most $fanout
  }
}
if { $core_gate == "" } {
  utl::error FLW 40 "No clock gate on $::env(CTS_CORE_CLOCK_PORT)."
}
set die [$block getDieArea]
set box [$core_gate getBBox]
$core_gate setLocation [expr { ([$die xMin] + [$die xMax] - [$box dx]) / 2 }] \
  [expr { ([$die yMin] + [$die yMax] - [$box dy]) / 2 }]
detailed_placement
utl::info FLW 41 "[$core_gate getName] ($most clock loads) moved to the die centre."

# The tree builder would put the SRAMs' clock pins on a tree of their own,
# apart from their capture flops, so they are taken off until it is built.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || ![string match *_CLK [[$iterm getMTerm] getName]] } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver != "NULL" && [[$driver getInst] findITerm GCLK] != "NULL" } {
      lappend ::sram_clock_pins [list $iterm $net]
      $iterm disconnect
    }
  }
}
utl::info FLW 42 "[llength $::sram_clock_pins] SRAM clock pins taken off the clock nets for the tree."
