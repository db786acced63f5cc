# Functional ECO of release 1.2 on release 1.1's layouts
#
#   make eco-start        release 1.1's layout of the grade, rebuilt by its own make from its own commit
#   make eco-start-check  that layout against the digests of the released DEF files
#   make eco-final        the patch, the ECO stage, fill, final report and GDS (LAYOUT=eco)
#
# The start is rebuilt from the release commit's own RTL and scripts, in a folder of its own, and must
# give the released DEF byte for byte. The new RTL's synthesis at the grade's clock is the patch's
# reference and the netlist that the equivalence check compares with.

# ECO_START_COMMIT, ECO_START_SOURCE and ECO_START_DIGESTS come from the top Makefile.
ECO_START_RESULTS = $(ECO_START_SOURCE)/$(GRADE_BUILD)/flow/results/ihp-sg13g2/smiltene_eps/$(FLOW_VARIANT)
ECO_START_DEF = $(ECO_START_RESULTS)/6_final.def
ECO_PATCH = $(FLOW_RESULTS)/eco_patch.txt
ECO_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# The output register keeps its released cone behind a multiplexer that takes the centre pixel, selected
# by the frame's BYPASS copy and the E6 valid marker.
ECO_CUT_REGISTERS := u_datapath.u_output_stage.out_data*
ECO_CUT_DATA := u_datapath.u_tap_select.centre*
ECO_CUT_SELECT := u_datapath.u_output_stage.bypass,u_datapath.valid_stage[4]

# The new flops join chains beside flops of their own clock, and only some chains hold flops of the AXI
# domain and of the framer, so the chains may differ by two flops instead of the flow's one.
ifeq ($(LAYOUT),eco)
  CHECK_CHAIN_SPREAD := 2
  FLOORPLAN_DEF = $(ECO_START_RESULTS)/2_floorplan.def
  VIEWS_COMPARE := $(ECO_START_SOURCE)/views/$(NAME).lef
else
  FLOORPLAN_DEF = $(FLOW_RESULTS)/2_floorplan.def
endif

.PHONY: eco-start eco-start-check eco-start-check-bad eco-patch eco-final

# Release 1.1's sources, once per commit
$(ECO_START_SOURCE)/.commit:
	rm -rf $(ECO_START_SOURCE)
	mkdir -p $(ECO_START_SOURCE)
	git archive $(ECO_START_COMMIT) | tar -x -C $(ECO_START_SOURCE) \
	  || { echo "eco-start: commit $(ECO_START_COMMIT) is not in this clone"; exit 1; }
	echo $(ECO_START_COMMIT) > $@

# Its make redoes only what is out of date in its own folder. flow-place writes the floorplan and placement
# DEFs that the floorplan check reads.
eco-start: $(ECO_START_SOURCE)/.commit
	test "$$(cat $<)" = "$(ECO_START_COMMIT)" || { rm -f $<; $(MAKE) --no-print-directory $<; }
	$(MAKE) -C $(ECO_START_SOURCE) --no-print-directory -j1 flow-place flow-final GRADE=$(GRADE) \
	  > $(ECO_START_SOURCE)/../flow$(GRADE_SUFFIX).log 2>&1 \
	  || { tail -n 30 $(ECO_START_SOURCE)/../flow$(GRADE_SUFFIX).log; exit 1; }
	$(MAKE) --no-print-directory eco-start-check

# $(call start_check,DEF): the DEF against the grade's committed digest
start_check = want=$$(awk -v path=$(ECO_START_DEF) '$$2 == path { print $$1 }' $(ECO_START_DIGESTS)); \
  test -n "$$want" || { echo "eco-start-check: no digest for $(ECO_START_DEF)"; exit 1; }; \
  test -f $(1) || { echo "eco-start-check: $(1) is missing"; exit 1; }; \
  have=$$(sha256sum $(1) | cut -d' ' -f1); \
  if [ "$$have" = "$$want" ]; then echo "eco-start-check: $(1) is release 1.1's layout ($$have)"; \
  else echo "eco-start-check: $(1) differs from release 1.1's layout ($$have, released $$want)"; exit 1; fi

eco-start-check:
	@$(call start_check,$(ECO_START_DEF))

# The same check on a copy with one component moved, which must fail
eco-start-check-bad:
	@mkdir -p build/eco_bad; \
	awk '!done && /^ *- .* PLACED \( [0-9]+ [0-9]+ \)/ { sub(/PLACED \( [0-9]+/, "&1"); done = 1 } { print }' \
	  $(ECO_START_DEF) > build/eco_bad/6_final$(GRADE_SUFFIX).def; \
	if ( $(call start_check,build/eco_bad/6_final$(GRADE_SUFFIX).def) ); then \
	  echo "eco-start-check-bad: the changed layout passed"; exit 1; \
	else echo "eco-start-check-bad: the changed layout failed, as it should"; fi

ifeq ($(LAYOUT),eco)

# Patch table: the new synthesis against the start's routed netlist
$(ECO_PATCH): $(SYNTH_NETLIST) $(ECO_START_RESULTS)/6_final.v scripts/eco_patch.py flow/eco.mk
	mkdir -p $(@D)
	python3 scripts/eco_patch.py --old $(ECO_START_RESULTS)/6_final.v --new $(SYNTH_NETLIST) \
	  --liberty $(ECO_LIBERTY) --cut-registers '$(ECO_CUT_REGISTERS)' --cut-data '$(ECO_CUT_DATA)' \
	  --cut-select '$(ECO_CUT_SELECT)' --out $@ > $(@D)/eco_patch.log || { cat $(@D)/eco_patch.log; exit 1; }
	grep -v -e '^  cut' $(@D)/eco_patch.log

eco-patch: eco-start
	$(MAKE) --no-print-directory $(ECO_PATCH)

# The ECO stage, then the flow's fill, final report and GDS on its result
eco-final: eco-patch
	$(MAKE) --no-print-directory $(FLOW_RESULTS)/6_final.gds

$(FLOW_RESULTS)/5_route.odb: $(ECO_PATCH) $(ECO_START_RESULTS)/6_final.odb flow/functional_eco.tcl $(FLOW_CONFIG)
	mkdir -p $(@D)
	cp $(ECO_START_RESULTS)/6_final.odb $(FLOW_RESULTS)/5_0_start.odb
	cp $(ECO_START_RESULTS)/6_final.sdc $(FLOW_RESULTS)/5_0_start.sdc
	cp $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	rm -f $(FLOW_RESULTS)/6_*
	$(FLOW_RUN) RUN_SCRIPT=$(abspath flow/functional_eco.tcl) RUN_LOG_NAME_STEM=5_eco ECO_PATCH=$(abspath $(ECO_PATCH))

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/5_route.odb
	$(FLOW_MAKE) do-finish
	$(FLOW_MAKE) do-gds

endif

# Worst paths through the ECO's new cells, on sign-off's parasitics, and a picture of the routed layout
# with the new cells and their nets marked
ECO_NEW_CELLS = $(REPORTS)/eco_new_cells.txt
ECO_PICTURE ?= runs/layout_eco$(GRADE_SUFFIX).png

.PHONY: eco-report eco-picture

eco-report:
	mkdir -p $(REPORTS)
	awk '$$1 == "added" { print $$2 }' $(FLOW_REPORTS)/5_eco_patch.txt > $(ECO_NEW_CELLS)
	test -s $(ECO_NEW_CELLS) || { echo "eco-report: no new cells in $(FLOW_REPORTS)/5_eco_patch.txt"; exit 1; }
	for run in setup_func hold_func hold_shift; do \
	  case $$run in \
	    hold_func) delay=min; corner=fast; sdc=$(FUNC_SDC); spef=$(SIGNOFF_FAST_SPEF) ;; \
	    hold_shift) delay=min; corner=fast; sdc=$(SHIFT_SDC); spef=$(SIGNOFF_FAST_SPEF) ;; \
	    setup_func) delay=max; corner=slow; sdc=$(FUNC_SDC); spef=$(SIGNOFF_SLOW_SPEF) ;; \
	  esac; \
	  THROUGH=$(ECO_NEW_CELLS) COUNT=5 CHECK_LEFS="$(FLOW_LEFS)" DEF=$(FLOW_RESULTS)/6_final.def SPEF=$$spef \
	    CORNER=$$corner DELAY=$$delay SDC=$$sdc $(OPENROAD) -no_init -no_splash -exit scripts/path_report.tcl \
	    > $(REPORTS)/eco_$$run.log 2>&1 || { tail -n 5 $(REPORTS)/eco_$$run.log; exit 1; }; \
	  grep -v -e '^\[' -e '^Warning' $(REPORTS)/eco_$$run.log > $(REPORTS)/eco_$$run.txt; \
	  echo "through the new cells, $$run:"; head -n 6 $(REPORTS)/eco_$$run.txt; \
	done

eco-picture:
	mkdir -p $(REPORTS)
	awk '$$1 == "added" { print $$2 }' $(FLOW_REPORTS)/5_eco_patch.txt > $(ECO_NEW_CELLS)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_RESULTS)/6_final.def PICTURE_FILE=$(ECO_PICTURE) \
	  PICTURE_MARK=$(ECO_NEW_CELLS) CHECK_LEFS="$(FLOW_LEFS)" $(OPENROAD) -no_init -no_splash -exit \
	  scripts/layout_picture.tcl > $(REPORTS)/eco_picture.log 2>&1; status=$$?; tail -3 $(REPORTS)/eco_picture.log; exit $$status
