# Timing model, abstract and constraints of the routed block at one corner, run by the flow with
# CORNERS set to that corner
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
set views $::env(VIEWS_DIR)

read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Functional constraints as after the tree. They come without the driving cells, which the model
# would otherwise count into every arc from an input; the source latency stays with the chip.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
if {$corner eq "slow"} {
  write_sdc $views/smiltene_eps.sdc
  write_abstract_lef -bloat_occupied_layers $views/smiltene_eps.lef
}

set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $views/smiltene_eps_$corner.lib
