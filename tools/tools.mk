# Team tools: synthesis, layout, simulation and equivalence

SYNTHESIS_TOOL := gatesyn
SIMULATION_TOOL := poppy
EQUIVALENCE_TOOL := eqcheck

# Layout tool, which the flow's make include passes to OpenROAD-flow-scripts as OPENROAD_EXE
LAYOUT_EXE := /usr/local/bin/laypnr

# Simulator, for the testbench's own make include
SIMULATE = $(SIMULATION_TOOL) sim --threads $(THREADS)

# Synthesis at the slow corner
SYNTH_DIR ?= build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_STAGES := $(SYNTH_DIR)/stages

$(SYNTH_NETLIST): tools/synth.tcl $(RTL_FILES) $(FUNC_SDC)
	mkdir -p $(SYNTH_DIR)
	SYNTH_SDC=$(FUNC_SDC) $(SYNTHESIS_TOOL) tools/synth.tcl $(SYNTH_DIR) $(THREADS) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^(Note|Warning): \[FLOW-04[0-2]\]' $(SYNTH_DIR)/synth.log || true

# Equivalence of a netlist against the RTL: make equiv NETLIST=file [EQUIV_NAME=folder]
EQUIV_NAME ?= $(basename $(notdir $(NETLIST)))

equiv-netlist:
	@test -n "$(NETLIST)" || { echo "equivalence: no NETLIST given"; exit 1; }
	THREADS=$(THREADS) TOP=$(TOP) STAGES=$(SYNTH_STAGES) \
	  SYNTHESIS_TOOL=$(SYNTHESIS_TOOL) EQUIVALENCE_TOOL=$(EQUIVALENCE_TOOL) tools/equiv.sh $(NETLIST) build/equiv/$(EQUIV_NAME) $(RTL_FILES)

.PHONY: equiv-netlist
