# Synthesis of smiltene_eps: gatesyn tools/synth.tcl OUT THREADS SOURCES..
set top smiltene_eps
set out [lindex $argv 0]
set threads [lindex $argv 1]
set sources [lrange $argv 2 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_2P_512x16_c2_bm_bist
if { [info exists ::env(SYNTH_SRAM)] && $::env(SYNTH_SRAM) ne "" } {
  set sram $::env(SYNTH_SRAM)
}

set_thread_count $threads

# Slow corner, cells first so that they set the units, then the SRAM
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib

# Wires from the technology LEF, in place of the Liberty's wire load model
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/${sram}.lef

# Scan flops: synthesis maps plain flops, and the scan step swaps each for its twin. The Liberty
# itself bars the set-and-clear scan flop, the only cell with a set pin, so a register that resets
# to 1 is stored inverted in a flop with a clear.
set_dont_use {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}

# Barred by the kit's flow platform, so layout repair could not size it either
set_dont_use sg13g2_dfrbp_2

# The RTL holds no latch; the lockup latches of the chains come with the scan step
set_dont_use {sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1}

# Every clock gate needs a test enable, and the RTL places its own
set_dont_use sg13g2_lgcp_1

# No three-state nets and no bus keeper in the block
set_dont_use {sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8 sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8}
set_dont_use sg13g2_sighold

# Delay cells are for hold repair in layout
set_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# Registers as written
# Constant, equal and complementary registers stay, so that the explicit copies of the centre taps and
# of the direction survive, and the netlist pairs register by register with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design and constraints
# SYNTH_DEFINES selects a derivative's RTL, such as the single-port line buffer.
set defines {}
if { [info exists ::env(SYNTH_DEFINES)] } {
  foreach name $::env(SYNTH_DEFINES) {
    lappend defines -define $name
  }
}
read_rtl -top $top {*}$defines {*}$sources
set sdc constraints/func.sdc
if { [info exists ::env(SYNTH_SDC)] } {
  set sdc $::env(SYNTH_SDC)
}
read_sdc -read_dir /opt/signoff $sdc

# Instantiated clock gates stay as they are; the Liberty bars them from mapping, which warns (OUT-012)
set clock_gates [get_cells -of_objects [get_pins -hierarchical */GCLK]]
set_dont_touch $clock_gates
puts "clock gates kept: [llength $clock_gates]"

# Build
# With SYNTH_LIKE, the operators are built as in the run that wrote that choices file, so that a small
# change of the RTL leaves the rest of the netlist as it was and can be proved against a layout of it.
file mkdir $out
set like {}
if { [info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne "" } {
  set like [list -like $::env(SYNTH_LIKE)]
}
synthesize -stages $out/stages {*}$like
report_choices > $out/choices.txt
report_results
report_cell_usage > $out/cells.txt
report_checks -path_count 10 > $out/paths.txt
report_estimate > $out/estimate.txt
write_netlist $out/$top.v
