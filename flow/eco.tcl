# ECO on the routed layout: timing repair with extracted parasitics, incremental routing, fill
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]

# Constraints as after the tree, so that the port budgets count from the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# Parasitics
# The extraction rules are nominal only. Sign-off takes wire capacitance at 1.12 times nominal at
# the slow corner and 0.88 times at the fast one, so the ECO reads each corner's SPEF with those
# factors as its capacitance unit. Repair before this stage saw one capacitance at both corners,
# which left hold at the fast corner about 30 ps short of what it repaired to.
proc read_corner_parasitics { stem } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $stem.spef
  foreach { corner factor } $::env(ECO_CAPACITANCE_FACTORS) {
    set nominal [open $stem.spef r]
    set scaled [open ${stem}_$corner.spef w]
    while { [gets $nominal line] >= 0 } {
      if { [regexp {^\*C_UNIT ([0-9.eE+-]+) (\S+)} $line -> value unit] } {
        set line "*C_UNIT [expr { $value * $factor }] $unit"
      }
      puts $scaled $line
    }
    close $nominal
    close $scaled
    read_spef -corner $corner ${stem}_$corner.spef
  }
}

proc report_corners { stage } {
  foreach corner {slow fast} {
    utl::info FLW 60 [format "%s, %s corner: setup slack %.3f ns, hold slack %.3f ns." $stage $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
}

read_corner_parasitics $::env(RESULTS_DIR)/5_4_eco_before
report_corners "Before the ECO"

# Placement before repair, to find what repair adds, resizes or moves
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# axi_clk balance on the extracted parasitics (flow/axi_balance.tcl): the clock tree stage balances the chain on
# estimated wires, and the routed trees came out up to 0.2 ns apart.
source $::env(AXI_BALANCE_TCL)
set balance_nets [axi_balance::trim "on the routed layout" $::env(ECO_BALANCE_CELLS) 2 ""]

# Repair
# Fill cells make way for new buffers, and the cells already placed stay where they are.
remove_fillers
global_route -start_incremental
# Setup first, toward the grade's slack target plus a guard (ECO_SETUP_MARGIN), since the tree's branches come
# out of routing up to 0.16 ns apart and the layout from the RTL missed the 120 MHz grade's +1.0 ns without it
# (run record Flow from RTL); then hold.
if { [env_var_exists_and_non_empty ECO_SETUP_MARGIN] } {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  report_corners "After setup repair"
}
repair_timing_helper -hold
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]
       && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if { [dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}

# Nets on any new, resized or moved cell lose their wires and are routed again.
set changed {}
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if { [dict exists $before $name] && [dict get $before $name] eq $now } {
    continue
  }
  if { ![dict exists $before $name] } {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $changed $net] < 0 } {
      lappend changed $net
    }
  }
}
foreach name $balance_nets {
  set net [$block findNet $name]
  if { $net ne "NULL" && [lsearch -exact $changed $net] < 0 } {
    lappend changed $net
  }
}
foreach net $changed {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 61 "ECO added $added cells and routes [llength $changed] nets again."
global_route -end_incremental

# Detailed routing of the changed nets, antenna repair, fill
set route_arguments [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if { [env_var_exists_and_non_empty OR_SEED] } {
  lappend route_arguments -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_arguments
set rounds 0
while { [check_antennas] && $rounds < 3 } {
  repair_antennas
  detailed_route {*}$route_arguments
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if { ![design_is_routed] } {
  error "The ECO left unrouted nets."
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

read_corner_parasitics $::env(RESULTS_DIR)/5_4_eco_after
report_corners "After the ECO"
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
