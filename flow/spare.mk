# Spare cells of release 1.3, put into release 1.2's layouts
#
#   make spare-start        release 1.2's layout of the grade, rebuilt by its own make from its own commit
#   make spare-start-check  that layout against the digests of the rebuilt DEF files
#   make spare-final        the spare stage, fill, final report and GDS (LAYOUT=spare)
#
# Release 1.2 kept no digest of its DEF. Its rebuild was held to the views and the sign-off record that
# it committed (run record of release 1.3), and the digests of that rebuild hold every later one.

SPARE_START_COMMIT := eb3b8176d6747ef1b3bcda6113b5dc486efa645a
SPARE_START_SOURCE := build/start12/src
SPARE_START_DIGESTS := flow/release_1_2.sha256
SPARE_START_RESULTS = $(SPARE_START_SOURCE)/$(GRADE_BUILD)/eco/results/ihp-sg13g2/smiltene_eps/$(FLOW_VARIANT)
SPARE_START_DEF = $(SPARE_START_RESULTS)/6_final.def

ifeq ($(LAYOUT),spare)
  CHECK_CHAIN_SPREAD := 2
  FLOORPLAN_DEF = $(SPARE_START_SOURCE)/build/start/src/$(GRADE_BUILD)/flow/results/ihp-sg13g2/smiltene_eps/$(FLOW_VARIANT)/2_floorplan.def
  VIEWS_COMPARE := $(SPARE_START_SOURCE)/views/$(NAME).lef
endif

.PHONY: spare-start spare-start-check spare-start-check-bad spare-final

$(SPARE_START_SOURCE)/.commit:
	rm -rf $(SPARE_START_SOURCE)
	mkdir -p $(SPARE_START_SOURCE)
	git archive $(SPARE_START_COMMIT) | tar -x -C $(SPARE_START_SOURCE) \
	  || { echo "spare-start: commit $(SPARE_START_COMMIT) is not in this clone"; exit 1; }
	echo $(SPARE_START_COMMIT) > $@

# Release 1.2's make rebuilds release 1.1's layout from that commit in turn, which it takes out of this
# clone's history. It gets none of this make's variables.
spare-start: $(SPARE_START_SOURCE)/.commit
	test "$$(cat $<)" = "$(SPARE_START_COMMIT)" || { rm -f $<; $(MAKE) --no-print-directory $<; }
	cd $(SPARE_START_SOURCE) && env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES GIT_DIR=$(abspath .git) \
	  $(MAKE) --no-print-directory -j1 eco-final GRADE=$(GRADE) > ../start$(GRADE_SUFFIX).log 2>&1 \
	  || { tail -n 30 $(SPARE_START_SOURCE)/../start$(GRADE_SUFFIX).log; exit 1; }
	$(MAKE) --no-print-directory spare-start-check

# $(call spare_start_check,DEF): the DEF against the grade's committed digest
spare_start_check = want=$$(awk -v path=$(SPARE_START_DEF) '$$2 == path { print $$1 }' $(SPARE_START_DIGESTS)); \
  test -n "$$want" || { echo "spare-start-check: no digest for $(SPARE_START_DEF)"; exit 1; }; \
  test -f $(1) || { echo "spare-start-check: $(1) is missing"; exit 1; }; \
  have=$$(sha256sum $(1) | cut -d' ' -f1); \
  if [ "$$have" = "$$want" ]; then echo "spare-start-check: $(1) is release 1.2's layout ($$have)"; \
  else echo "spare-start-check: $(1) differs from release 1.2's layout ($$have, rebuilt $$want)"; exit 1; fi

spare-start-check:
	@$(call spare_start_check,$(SPARE_START_DEF))

# The same check on a copy with one component moved, which must fail
spare-start-check-bad:
	@mkdir -p build/spare_bad; \
	awk '!done && /^ *- .* PLACED \( [0-9]+ [0-9]+ \)/ { sub(/PLACED \( [0-9]+/, "&1"); done = 1 } { print }' \
	  $(SPARE_START_DEF) > build/spare_bad/6_final$(GRADE_SUFFIX).def; \
	if ( $(call spare_start_check,build/spare_bad/6_final$(GRADE_SUFFIX).def) ); then \
	  echo "spare-start-check-bad: the changed layout passed"; exit 1; \
	else echo "spare-start-check-bad: the changed layout failed, as it should"; fi

ifeq ($(LAYOUT),spare)

spare-final: spare-start $(SYNTH_NETLIST)
	$(MAKE) --no-print-directory $(FLOW_RESULTS)/6_final.gds

# The spare stage on the start's final database, then the flow's fill, final report and GDS. The
# synthesis of the RTL stands beside it as the netlist that the equivalence check compares with.
$(FLOW_RESULTS)/5_route.odb: $(SPARE_START_RESULTS)/6_final.odb $(SYNTH_NETLIST) flow/spare_eco.tcl flow/spares.tcl \
  $(FLOW_CONFIG)
	mkdir -p $(@D)
	cp $(SPARE_START_RESULTS)/6_final.odb $(FLOW_RESULTS)/5_0_start.odb
	cp $(SPARE_START_RESULTS)/6_final.sdc $(FLOW_RESULTS)/5_0_start.sdc
	cp $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	rm -f $(FLOW_RESULTS)/6_*
	$(FLOW_RUN) RUN_SCRIPT=$(abspath flow/spare_eco.tcl) RUN_LOG_NAME_STEM=5_spare

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/5_route.odb
	$(FLOW_MAKE) do-finish
	$(FLOW_MAKE) do-gds

endif

# A picture of the final layout with the spare cells and their nets marked
SPARE_CELLS_LIST = $(REPORTS)/spare_cells.txt
SPARE_PICTURE ?= runs/layout_spare$(GRADE_SUFFIX).png

.PHONY: spare-picture

spare-picture:
	mkdir -p $(REPORTS)
	awk '$$1 == "added" { print $$2 }' $(FLOW_REPORTS)/5_spare.txt > $(SPARE_CELLS_LIST)
	test -s $(SPARE_CELLS_LIST) || { echo "spare-picture: no spare cells in $(FLOW_REPORTS)/5_spare.txt"; exit 1; }
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_RESULTS)/6_final.def PICTURE_FILE=$(SPARE_PICTURE) \
	  PICTURE_MARK=$(SPARE_CELLS_LIST) CHECK_LEFS="$(FLOW_LEFS)" $(OPENROAD) -no_init -no_splash -exit \
	  scripts/layout_picture.tcl > $(REPORTS)/spare_picture.log 2>&1; status=$$?; tail -3 $(REPORTS)/spare_picture.log; exit $$status
