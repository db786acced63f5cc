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

$(SYNTH_NETLIST): tools/synth.tcl $(RTL_FILES) $(FUNC_SDC) $(SYNTH_LIKE)
	mkdir -p $(SYNTH_DIR)
	SYNTH_SDC=$(FUNC_SDC) SYNTH_LIKE=$(SYNTH_LIKE) SYNTH_SRAM=$(SRAM_NAME) SYNTH_DEFINES="$(RTL_DEFINES)" \
	  $(SYNTHESIS_TOOL) tools/synth.tcl $(SYNTH_DIR) $(THREADS) $(RTL_FILES) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^(Note|Warning): \[FLOW-0(4[0-2]|63)\]' $(SYNTH_DIR)/synth.log || true

# Choices of the earlier release's synthesis, for synthesize -like: its own script runs again on its own
# sources, from that release's checkout, and its netlist must equal the released one by digest.
$(SYNTH_LIKE): tools/synth_choices.tcl $(ECO_START_DIGESTS)
	$(MAKE) --no-print-directory $(ECO_START_SOURCE)/.commit
	rm -rf $(SYNTH_LIKE_DIR)
	mkdir -p $(SYNTH_LIKE_DIR)
	cd $(ECO_START_SOURCE) && SYNTH_SDC=$(FUNC_SDC) $(SYNTHESIS_TOOL) $(abspath tools/synth_choices.tcl) tools/synth.tcl \
	  $(abspath $@).part $(abspath $(SYNTH_LIKE_DIR)) $(THREADS) \
	  $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	  > $(abspath $(SYNTH_LIKE_DIR))/synth.log 2>&1 || { tail -n 30 $(abspath $(SYNTH_LIKE_DIR))/synth.log; exit 1; }
	want=$$(awk -v path=$(SYNTH_LIKE_NETLIST) '$$2 == path { print $$1 }' $(ECO_START_DIGESTS)); \
	have=$$(sha256sum $(SYNTH_LIKE_DIR)/$(TOP).v | cut -d' ' -f1); \
	test -n "$$want" && test "$$have" = "$$want" \
	  || { echo "synthesis choices: the netlist is not the released one ($$have, released $$want)"; exit 1; }
	mv $@.part $@

# Equivalence of a netlist against the RTL: make equiv NETLIST=file [EQUIV_NAME=folder]
EQUIV_NAME ?= $(basename $(notdir $(NETLIST)))

equiv-netlist:
	@test -n "$(NETLIST)" || { echo "equivalence: no NETLIST given"; exit 1; }
	THREADS=$(THREADS) TOP=$(TOP) STAGES=$(SYNTH_STAGES) RTL_DEFINES="$(RTL_DEFINES)" \
	  SYNTHESIS_TOOL=$(SYNTHESIS_TOOL) EQUIVALENCE_TOOL=$(EQUIVALENCE_TOOL) tools/equiv.sh $(NETLIST) build/equiv/$(EQUIV_NAME) $(RTL_FILES)

.PHONY: equiv-netlist
