# Layout stages through OpenROAD-flow-scripts, and their checks

FLOW_WORK ?= build/flow
FLOW_CORES ?= 6
FLOW_PICTURE ?= runs/layout$(GRADE_SUFFIX).png
FLOW_PICTURE_DEF ?= $(FLOW_RESULTS)/6_final.def
FLOW_FIGURES_DATABASE ?= 3_place
FLOW_VARIANT ?= base
FLOW_CONFIG ?= flow/config.mk
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/smiltene_eps/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/smiltene_eps/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/smiltene_eps/$(FLOW_VARIANT)

# The open tools read the layout as DEF, with these LEFs.
OPENROAD ?= openroad
FLOW_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
FLOW_LEFS = $(FLOW_PLATFORM)/lef/sg13g2_tech.lef $(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x16_c2_bm_bist.lef
FLOW_OPEN = CHECK_LEFS="$(FLOW_LEFS)" CHECK_CONFIG=$(FLOW_CONFIG) \
  CHECK_FLOORPLAN=$(FLOW_RESULTS)/2_floorplan.def CHECK_PLACED=$(FLOW_RESULTS)/3_place.def \
  $(OPENROAD) -no_init -no_splash -exit -threads $(FLOW_CORES)

# LAYOUT_EXE, SYNTH_NETLIST and FLOW_SDC come from the top Makefile. The
# netlist and constraints are copied in as the synthesis step's results, and
# make is told (-o) that they are old, so that a call never reruns the
# synthesis script and only redoes the stages that are out of date. The
# platform sets its own fill rules after the design's settings, so the
# project's go on the command line.
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(abspath $(FLOW_WORK)) FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(FLOW_CORES) OPENROAD_EXE=$(LAYOUT_EXE) \
  SYNTH_NETLIST_FILES=$(abspath $(FLOW_RESULTS)/1_2_yosys.v) SDC_FILE=$(abspath $(FLOW_SDC)) \
  FLOW_SDC_FILE=$(abspath $(FLOW_SDC)) FILL_CONFIG=$(abspath flow/fill.json) \
  -o $(abspath $(FLOW_RESULTS)/1_2_yosys.v) -o $(abspath $(FLOW_RESULTS)/1_2_yosys.sdc)
FLOW_RUN = $(FLOW_MAKE) run

.PHONY: flow-outline flow-synth flow-floorplan flow-place flow-cts flow-route flow-eco flow-final flow-checks flow-pins \
  flow-figures flow-picture \
  flow-clean-floorplan flow-clean-place

# A new netlist or SDC invalidates every stage from the first database on.
$(FLOW_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST)
	mkdir -p $(@D)
	cp $< $@
	rm -f $(FLOW_RESULTS)/1_synth.odb

$(FLOW_RESULTS)/1_2_yosys.sdc: $(FLOW_SDC)
	mkdir -p $(@D)
	cp $< $@
	rm -f $(FLOW_RESULTS)/1_synth.odb

FLOW_INPUTS = $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc

# outline from the netlist, to be pinned in flow/config.mk
flow-outline: $(FLOW_INPUTS)
	$(FLOW_RUN) OUTLINE_NETLIST=$(abspath $(FLOW_RESULTS)/1_2_yosys.v) \
	  RUN_SCRIPT=$(abspath scripts/outline.tcl) RUN_LOG_NAME_STEM=outline

flow-synth: $(FLOW_INPUTS)
	$(FLOW_MAKE) synth

flow-floorplan: $(FLOW_INPUTS)
	$(FLOW_MAKE) floorplan

# Through detailed placement, with the checks that CI holds it to
flow-place: $(FLOW_INPUTS)
	$(FLOW_MAKE) place
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flow-checks

flow-cts: $(FLOW_INPUTS)
	$(FLOW_MAKE) cts

flow-route: $(FLOW_INPUTS)
	$(FLOW_MAKE) route

# ECO on the routed layout, from the routed and filled database. Its result takes the place of the
# routed database that the final stage reads, and is made again whenever routing is.
flow-eco: $(FLOW_INPUTS)
	$(FLOW_MAKE) route
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(FLOW_RESULTS)/5_4_eco.odb

$(FLOW_RESULTS)/5_4_eco.odb: $(FLOW_RESULTS)/5_3_fillcell.odb flow/eco.tcl $(FLOW_CONFIG)
	$(FLOW_RUN) RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco
	cp $@ $(FLOW_RESULTS)/5_route.odb

# Fill, final report and GDS
flow-final: flow-eco
	$(FLOW_MAKE) finish

# Pin table of the final layout, which both grades' floorplans take (run on the 120 MHz grade, with
# FLOORPLAN_PIN_TABLE= on the command line to place the pins afresh first)
flow-pins:
	$(FLOW_RUN) PIN_TABLE_DATABASE=6_final PIN_TABLE=$(abspath flow/pins.txt) \
	  RUN_SCRIPT=$(abspath scripts/pin_table.tcl) RUN_LOG_NAME_STEM=pin_table

flow-checks:
	$(FLOW_RUN) CHECK_DATABASE=2_floorplan RUN_SCRIPT=$(abspath flow/checks.tcl) RUN_LOG_NAME_STEM=2_checks
	$(FLOW_RUN) CHECK_DATABASE=3_place RUN_SCRIPT=$(abspath flow/checks.tcl) RUN_LOG_NAME_STEM=3_checks
	$(FLOW_OPEN) scripts/check_floorplan.tcl > $(FLOW_LOGS)/check_floorplan.log 2>&1; \
	  status=$$?; cat $(FLOW_LOGS)/check_floorplan.log; exit $$status
	$(FLOW_OPEN) scripts/check_fanout.tcl > $(FLOW_LOGS)/check_fanout.log 2>&1; \
	  status=$$?; cat $(FLOW_LOGS)/check_fanout.log; exit $$status

flow-figures:
	$(FLOW_RUN) FIGURES_DATABASE=$(FLOW_FIGURES_DATABASE) RUN_SCRIPT=$(abspath scripts/placement_figures.tcl) \
	  RUN_LOG_NAME_STEM=figures_$(FLOW_FIGURES_DATABASE)

flow-picture:
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_PICTURE_DEF) PICTURE_FILE=$(FLOW_PICTURE) \
	  CHECK_LEFS="$(FLOW_LEFS)" $(OPENROAD) -no_init -no_splash -exit scripts/layout_picture.tcl \
	  > $(FLOW_LOGS)/picture.log 2>&1; status=$$?; tail -3 $(FLOW_LOGS)/picture.log; exit $$status

# One step again from the database before it (flow-redo-3_3_place_gp), after
# which the stage's target redoes the steps that follow.
flow-redo-%:
	$(FLOW_MAKE) do-$*

flow-clean-floorplan flow-clean-place:
	$(FLOW_MAKE) $(patsubst flow-clean-%,clean_%,$@)
