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
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(SRAM_NAME).lef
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

.PHONY: flow-outline flow-synth flow-floorplan flow-place flow-cts flow-cts-check flow-sram-clock-bad flow-tree-report flow-route flow-eco flow-final flow-checks flow-pins flow-picture-sp \
  flow-figures flow-picture flow-picture-branch flow-picture-power \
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

# The clock tree stage, with the clock report on its DEF: the SRAM clock lead within the window that the layout
# settings aim at (CTS_SRAM_CLOCK_LEAD), and axi_clk with core_clk, on the flow's wire estimate
FLOW_SRAM_LEAD = $(shell cat flow/config.mk $(FLOW_CONFIG) | sed -n 's/^export CTS_SRAM_CLOCK_LEAD = //p' | tail -n 1)

flow-cts-check: flow-cts
	test -n "$(word 2,$(FLOW_SRAM_LEAD))" || { echo "FAIL no CTS_SRAM_CLOCK_LEAD in the layout settings"; exit 1; }
	for corner in slow fast; do \
	  $(FLOW_RUN) CORNER=$$corner CLOCK_DATABASE=4_cts SDC=$(abspath $(FUNC_SDC)) \
	    SRAM_LEAD_NS=$(word 1,$(FLOW_SRAM_LEAD)) SRAM_LEAD_MAX_NS=$(word 2,$(FLOW_SRAM_LEAD)) \
	    RUN_SCRIPT=$(abspath scripts/clock_report.tcl) RUN_LOG_NAME_STEM=4_clock_$$corner > /dev/null 2>&1; \
	  grep -v -e '^\[' -e '^read' -e '^Warning' $(FLOW_LOGS)/4_clock_$$corner.log; \
	  grep -q '^CLOCK CHECK PASS' $(FLOW_LOGS)/4_clock_$$corner.log || exit 1; \
	done

# The SRAM clock branch on a window that no level of the tree can meet: the clock tree stage must stop with
# FLW-0066, in a scratch variant that starts from this grade's placed database
SRAM_CLOCK_BAD_VARIANT = sram_clock_bad$(GRADE_SUFFIX)
SRAM_CLOCK_BAD_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/smiltene_eps/$(SRAM_CLOCK_BAD_VARIANT)
SRAM_CLOCK_BAD_LOG = $(FLOW_WORK)/sram_clock_bad$(GRADE_SUFFIX).log
SRAM_CLOCK_BAD_LEAD = 3.0 3.5

flow-sram-clock-bad: flow-place
	rm -rf $(SRAM_CLOCK_BAD_RESULTS) $(FLOW_WORK)/logs/ihp-sg13g2/smiltene_eps/$(SRAM_CLOCK_BAD_VARIANT)
	mkdir -p $(SRAM_CLOCK_BAD_RESULTS)
	cp $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.sdc $(SRAM_CLOCK_BAD_RESULTS)/
	if $(FLOW_MAKE) FLOW_VARIANT=$(SRAM_CLOCK_BAD_VARIANT) CTS_SRAM_CLOCK_LEAD="$(SRAM_CLOCK_BAD_LEAD)" do-4_1_cts \
	  > $(SRAM_CLOCK_BAD_LOG) 2>&1; then \
	  echo "FAIL the clock tree stage passed with an SRAM lead window of $(SRAM_CLOCK_BAD_LEAD) ns"; exit 1; \
	fi
	grep -E 'FLW-0066' $(SRAM_CLOCK_BAD_LOG) || { tail -n 20 $(SRAM_CLOCK_BAD_LOG); \
	  echo "FAIL the clock tree stage stopped for another reason"; exit 1; }
	echo "SRAM clock branch with a lead window of $(SRAM_CLOCK_BAD_LEAD) ns: stopped, as it should"

# The register tree that the clock tree stage builds, read level by level and against each SRAM's lead window
# (scripts/clock_tree_report.tcl), in a scratch variant from this grade's placed database, before the stage's
# own hook; TREE_SETTINGS may change the stage's settings, such as CTS_BUF_LIST= for the tree builder's own
# choice of cells
TREE_VARIANT ?= tree$(GRADE_SUFFIX)
TREE_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/smiltene_eps/$(TREE_VARIANT)
TREE_SETTINGS ?=

flow-tree-report: flow-place
	rm -rf $(TREE_RESULTS) $(FLOW_WORK)/logs/ihp-sg13g2/smiltene_eps/$(TREE_VARIANT)
	mkdir -p $(TREE_RESULTS)
	cp $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.sdc $(TREE_RESULTS)/
	if $(FLOW_MAKE) FLOW_VARIANT=$(TREE_VARIANT) CTS_SNAPSHOTS=1 $(TREE_SETTINGS) do-4_1_cts \
	  > $(FLOW_WORK)/$(TREE_VARIANT).log 2>&1; then echo "clock tree stage passed"; else \
	  echo "clock tree stage stopped:"; grep -E '^\[(ERROR|WARNING) FLW' $(FLOW_WORK)/$(TREE_VARIANT).log; fi
	test -e $(TREE_RESULTS)/4_1_pre_repair_hold_setup.odb
	$(FLOW_MAKE) FLOW_VARIANT=$(TREE_VARIANT) $(TREE_SETTINGS) run TREE_DATABASE=4_1_pre_repair_hold_setup \
	  RUN_SCRIPT=$(abspath scripts/clock_tree_report.tcl) RUN_LOG_NAME_STEM=tree_report \
	  > $(FLOW_WORK)/$(TREE_VARIANT)_report.log 2>&1; \
	  status=$$?; sed -n '/^tree of/,/^TREE REPORT/p' $(FLOW_WORK)/$(TREE_VARIANT)_report.log; \
	  grep -q '^TREE REPORT DONE' $(FLOW_WORK)/$(TREE_VARIANT)_report.log && test $$status -eq 0

flow-route: $(FLOW_INPUTS)
	$(FLOW_MAKE) route

# ECO on the routed layout, from the routed and filled database. Its result takes the place of the
# routed database that the final stage reads, and is made again whenever routing is.
flow-eco: $(FLOW_INPUTS)
	$(FLOW_MAKE) route
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(FLOW_RESULTS)/5_4_eco.odb

$(FLOW_RESULTS)/5_4_eco.odb: $(FLOW_RESULTS)/5_3_fillcell.odb flow/eco.tcl flow/axi_balance.tcl $(FLOW_CONFIG)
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

# The layout from the RTL with the SRAM clock branch's cells and nets marked (runs/layout_rtl*.png)
FLOW_BRANCH_PICTURE ?= runs/layout_rtl$(GRADE_SUFFIX).png

flow-picture-branch:
	grep -o -E '^ *- sram_clock_[A-Za-z0-9_]+ ' $(FLOW_PICTURE_DEF) | sed 's/^ *- //; s/ $$//' > $(FLOW_LOGS)/sram_clock_cells.txt
	test -s $(FLOW_LOGS)/sram_clock_cells.txt
	PICTURE_MARK=$(FLOW_LOGS)/sram_clock_cells.txt PICTURE_MARK_CLOCK=1 \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flow-picture FLOW_PICTURE=$(FLOW_BRANCH_PICTURE)

# The layout from the RTL with the line buffer's write and row select registers and their nets marked
# (runs/layout_power*.png): the write data copies, slot masks and SRAM enables that reach the SRAM pins across
# the channel, and the row sources
FLOW_POWER_PICTURE ?= runs/layout_power$(GRADE_SUFFIX).png

flow-picture-power:
	grep -o -E '^ *- u_framer\.(write_pixel|write_mask|write_enable|row_source)[^ ]* ' $(FLOW_PICTURE_DEF) \
	  | sed 's/^ *- //; s/ $$//' > $(FLOW_LOGS)/line_buffer_cells.txt
	test -s $(FLOW_LOGS)/line_buffer_cells.txt
	PICTURE_MARK=$(FLOW_LOGS)/line_buffer_cells.txt \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flow-picture FLOW_PICTURE=$(FLOW_POWER_PICTURE)

# The layout from the RTL with the framer's row timer and line period registers marked
# (runs/layout_period*.png), which time the virtual rows
FLOW_PERIOD_PICTURE ?= runs/layout_period$(GRADE_SUFFIX).png

flow-picture-period:
	grep -o -E '^ *- u_framer\.(row_timer|line_period)[^ ]* ' $(FLOW_PICTURE_DEF) \
	  | sed 's/^ *- //; s/ $$//' > $(FLOW_LOGS)/period_cells.txt
	test -s $(FLOW_LOGS)/period_cells.txt
	PICTURE_MARK=$(FLOW_LOGS)/period_cells.txt \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flow-picture FLOW_PICTURE=$(FLOW_PERIOD_PICTURE)

# One step again from the database before it (flow-redo-3_3_place_gp), after
# which the stage's target redoes the steps that follow.
flow-redo-%:
	$(FLOW_MAKE) do-$*

flow-clean-floorplan flow-clean-place:
	$(FLOW_MAKE) $(patsubst flow-clean-%,clean_%,$@)

# The single-port derivative's layout with its line buffer registers and their nets marked (runs/layout_sp.png):
# the capture flops and the holding register on the SRAM pins, the write data, slot and word registers and the
# flags of the write schedule
FLOW_SP_PICTURE ?= runs/layout_sp.png

flow-picture-sp:
	grep -o -E '^ *- u_line_buffer\.(captured|holding|even_pixel|odd_pixel|pair_word|pair_slot|unpaired|odd_pending|start_in_e0|read_done|odd_next)[^ ]* ' \
	  $(FLOW_PICTURE_DEF) | sed 's/^ *- //; s/ $$//' | sort -u > $(FLOW_LOGS)/line_buffer_sp_cells.txt
	test -s $(FLOW_LOGS)/line_buffer_sp_cells.txt
	PICTURE_MARK=$(FLOW_LOGS)/line_buffer_sp_cells.txt \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flow-picture FLOW_PICTURE=$(FLOW_SP_PICTURE)
