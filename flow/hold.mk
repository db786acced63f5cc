# HOLD register of release 1.4, put into release 1.3's layouts by a metal-only change on the spares
#
#   make hold-start        release 1.3's layout of the grade, rebuilt by its own make from its own commit
#   make hold-start-check  that layout against the digests of the rebuilt DEF files
#   make hold-final        the plan, the connections, the scratch route, the splice, the final report and GDS
#                          (LAYOUT=hold)
#
# Release 1.3 kept no digest of its DEF. Its rebuild was held to the views and the sign-off record that it
# committed (run record of release 1.4), and the digests of that rebuild hold every later one.

HOLD_START_COMMIT := 8af4d234d1cc02000c45421b217eec924e155bc7
HOLD_START_SOURCE := build/start13/src
HOLD_START_DIGESTS := flow/release_1_3.sha256
HOLD_START_RESULTS = $(HOLD_START_SOURCE)/$(GRADE_BUILD)/spare/results/ihp-sg13g2/smiltene_eps/$(FLOW_VARIANT)
HOLD_START_DEF = $(HOLD_START_RESULTS)/6_final.def
HOLD_START_GDS = $(HOLD_START_RESULTS)/6_final.gds
HOLD_DIR = $(FLOW_WORK)/hold
HOLD_LIBERTY = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

ifeq ($(LAYOUT),hold)
  CHECK_CHAIN_SPREAD := 3
  FLOORPLAN_DEF = $(HOLD_START_SOURCE)/build/start12/src/build/start/src/$(GRADE_BUILD)/flow/results/ihp-sg13g2/smiltene_eps/$(FLOW_VARIANT)/2_floorplan.def
  VIEWS_COMPARE := $(HOLD_START_SOURCE)/views/$(NAME).lef
endif

.PHONY: hold-start hold-start-sources hold-start-check hold-start-check-bad hold-final layout-digests layout-digests-check \
  layout-digests-bad

# Release 1.3's make takes release 1.2's commit out of the .git beside its own sources, so that folder
# links to this clone's.
$(HOLD_START_SOURCE)/.commit:
	rm -rf $(HOLD_START_SOURCE)
	mkdir -p $(HOLD_START_SOURCE)
	git archive $(HOLD_START_COMMIT) | tar -x -C $(HOLD_START_SOURCE) \
	  || { echo "hold-start: commit $(HOLD_START_COMMIT) is not in this clone"; exit 1; }
	ln -s $(abspath .git) $(HOLD_START_SOURCE)/.git
	echo $(HOLD_START_COMMIT) > $@

# make -j2 signoff and release rebuild release 1.3's layouts for both grades side by side, each by release 1.3's
# own make in the same source tree, and those makes take release 1.2's sources out there, and release 1.2's make
# release 1.1's below them. Two makes that find a source tree missing both extract it at once, and one's
# rm -rf then fails on the other's files (seen on a clean clone of 34cbd03), so these trees come out here once,
# before the grades start.
hold-start-sources: $(HOLD_START_SOURCE)/.commit
	cd $(HOLD_START_SOURCE) && env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES -u LAYOUT GIT_DIR=$(abspath .git) \
	  $(MAKE) --no-print-directory build/start/src/.commit build/start12/src/.commit
	cd $(HOLD_START_SOURCE)/build/start12/src && env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES -u LAYOUT \
	  GIT_DIR=$(abspath .git) $(MAKE) --no-print-directory build/start/src/.commit

hold-start: $(HOLD_START_SOURCE)/.commit
	test "$$(cat $<)" = "$(HOLD_START_COMMIT)" || { rm -f $<; $(MAKE) --no-print-directory $<; }
	cd $(HOLD_START_SOURCE) && env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES -u LAYOUT GIT_DIR=$(abspath .git) \
	  $(MAKE) --no-print-directory -j1 spare-final GRADE=$(GRADE) > ../start$(GRADE_SUFFIX).log 2>&1 \
	  || { tail -n 30 $(abspath $(HOLD_START_SOURCE)/../start$(GRADE_SUFFIX).log); exit 1; }
	$(MAKE) --no-print-directory hold-start-check

# $(call hold_start_check,DEF): the DEF against the grade's committed digest
hold_start_check = want=$$(awk -v path=$(HOLD_START_DEF) '$$2 == path { print $$1 }' $(HOLD_START_DIGESTS)); \
  test -n "$$want" || { echo "hold-start-check: no digest for $(HOLD_START_DEF)"; exit 1; }; \
  test -f $(1) || { echo "hold-start-check: $(1) is missing"; exit 1; }; \
  have=$$(sha256sum $(1) | cut -d' ' -f1); \
  if [ "$$have" = "$$want" ]; then echo "hold-start-check: $(1) is release 1.3's layout ($$have)"; \
  else echo "hold-start-check: $(1) differs from release 1.3's layout ($$have, rebuilt $$want)"; exit 1; fi

hold-start-check:
	@$(call hold_start_check,$(HOLD_START_DEF))

# The same check on a copy with one wire's coordinate changed, which must fail
hold-start-check-bad:
	@mkdir -p build/hold_bad; \
	awk '!done && /^ *\+ ROUTED Metal2 \( [0-9]+ [0-9]+ \)/ { sub(/\( [0-9]+/, "&1"); done = 1 } { print }' \
	  $(HOLD_START_DEF) > build/hold_bad/6_final$(GRADE_SUFFIX).def; \
	if ( $(call hold_start_check,build/hold_bad/6_final$(GRADE_SUFFIX).def) ); then \
	  echo "hold-start-check-bad: the changed layout passed"; exit 1; \
	else echo "hold-start-check-bad: the changed layout failed, as it should"; fi

ifeq ($(LAYOUT),hold)

hold-final: hold-start $(SYNTH_NETLIST)
	$(MAKE) --no-print-directory $(FLOW_RESULTS)/6_final.gds

# Plan, connections, scratch route and splice, then the flow's final report and GDS. The synthesis of the
# RTL stands beside it as the netlist that the equivalence check compares with.
HOLD_STAGE = HOLD_PLAN=$(abspath $(HOLD_DIR)/plan.txt) HOLD_CHANGED=$(abspath $(HOLD_DIR)/changed.txt) \
  HOLD_PATCHED_DEF=$(abspath $(HOLD_DIR)/patched.def) HOLD_ROUTED_DEF=$(abspath $(HOLD_DIR)/routed.def) \
  HOLD_ROUTE_DRC=$(abspath $(HOLD_DIR)/route_drc.rpt) HOLD_ROUTE_ANTENNAS=$(abspath $(HOLD_DIR)/route_antennas.log) \
  HOLD_SPLICED_DEF=$(abspath $(HOLD_DIR)/spliced.def) HOLD_ROUTE_CONGESTION=$(abspath $(HOLD_DIR)/congestion.rpt) \
  HOLD_ROUTED=$(abspath $(HOLD_DIR)/rerouted.txt) HOLD_WIRES=$(abspath $(HOLD_DIR)/wires.txt)

$(FLOW_RESULTS)/6_1_fill.odb: $(HOLD_START_RESULTS)/6_final.odb $(SYNTH_NETLIST) scripts/hold_eco_plan.py \
  scripts/hold_splice.py flow/hold_connect.tcl flow/hold_eco.tcl flow/hold_route.tcl flow/hold_wires.tcl \
  flow/hold_final.tcl $(FLOW_CONFIG)
	rm -rf $(HOLD_DIR) $(FLOW_RESULTS)
	mkdir -p $(HOLD_DIR) $(FLOW_RESULTS)
	cp $(HOLD_START_RESULTS)/6_final.odb $(FLOW_RESULTS)/5_0_start.odb
	cp $(HOLD_START_RESULTS)/6_final.sdc $(FLOW_RESULTS)/5_0_start.sdc
	cp $(HOLD_START_RESULTS)/6_final.sdc $(FLOW_RESULTS)/5_route.sdc
	cp $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	avoid=$$($(FLOW_MAKE) print-HOLD_AVOID_CLUSTERS | sed -n 's/^HOLD_AVOID_CLUSTERS: //p'); \
	python3 scripts/hold_eco_plan.py --liberty $(HOLD_LIBERTY) --def $(HOLD_START_DEF) --plan $(HOLD_DIR)/plan.txt \
	  --used $(HOLD_DIR)/used.txt --avoid "$$avoid" > $(HOLD_DIR)/plan.log 2>&1 \
	  || { tail -n 20 $(HOLD_DIR)/plan.log; exit 1; }
	tail -n 1 $(HOLD_DIR)/plan.log
	$(FLOW_RUN) RUN_SCRIPT=$(abspath flow/hold_eco.tcl) RUN_LOG_NAME_STEM=5_hold_connect $(HOLD_STAGE)
	$(FLOW_RUN) RUN_SCRIPT=$(abspath flow/hold_route.tcl) RUN_LOG_NAME_STEM=5_hold_route $(HOLD_STAGE)
	python3 scripts/hold_splice.py --start $(HOLD_START_DEF) --patched $(HOLD_DIR)/patched.def \
	  --routed $(HOLD_DIR)/routed.def --changed $(HOLD_DIR)/changed.txt --out $(HOLD_DIR)/spliced.def \
	  --changed-out $(HOLD_DIR)/rerouted.txt
	$(FLOW_RUN) RUN_SCRIPT=$(abspath flow/hold_wires.tcl) RUN_LOG_NAME_STEM=5_hold_wires $(HOLD_STAGE)
	$(FLOW_RUN) RUN_SCRIPT=$(abspath flow/hold_final.tcl) RUN_LOG_NAME_STEM=5_hold_final $(HOLD_STAGE)
	cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_RESULTS)/6_1_fill.sdc

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_1_fill.odb
	$(FLOW_MAKE) do-6_final.sdc do-6_report
	$(FLOW_MAKE) do-gds

endif

# Digests of a release's final layouts, which hold the start of a later change: release 1.8's from the flow
# from the RTL (LAYOUT=rtl), three levels, release 1.4's from the metal-only change (LAYOUT=hold), two grades.
# make layout-digests writes them once every level is built; a GDS is digested with its dates set to zero.
# The digests of releases 1.5 and 1.6 hold the layouts that their own commits build.
ifeq ($(LAYOUT),rtl)
  RELEASE_TITLE := Release 1.8
  RELEASE_DIGESTS ?= flow/release_1_8.sha256
  RELEASE_WORK := flow
  RELEASE_LEVELS := base 140/140 sp/sp
else
  RELEASE_TITLE := Release 1.4
  RELEASE_DIGESTS ?= flow/release_1_4.sha256
  RELEASE_WORK := hold
  RELEASE_LEVELS := base 140/140
endif
# level folder under build/ and flow variant, as folder/variant (the 120 MHz grade's folder is build/ itself)
release_layout_dir = build/$(if $(findstring /,$(1)),$(firstword $(subst /, ,$(1)))/)$(RELEASE_WORK)/results/ihp-sg13g2/smiltene_eps/$(lastword $(subst /, ,$(1)))
RELEASE_LAYOUTS = $(foreach level,$(RELEASE_LEVELS),$(call release_layout_dir,$(level))/6_final.def \
  $(call release_layout_dir,$(level))/6_final.gds)
RELEASE_CHECK_DIR = build/digests$(GRADE_SUFFIX)

layout-digests:
	{ echo "# $(RELEASE_TITLE)'s final DEF and GDS of each level, written by make layout-digests (scripts/layout_digest.py)"; \
	  python3 scripts/layout_digest.py $(RELEASE_LAYOUTS); } > $(RELEASE_DIGESTS).part
	mv $(RELEASE_DIGESTS).part $(RELEASE_DIGESTS)
	cat $(RELEASE_DIGESTS)

# The grade's own lines of the committed digests
layout-digests-check:
	@mkdir -p $(RELEASE_CHECK_DIR)
	@grep -e '^#' -e ' $(FLOW_RESULTS)/' $(RELEASE_DIGESTS) > $(RELEASE_CHECK_DIR)/digests.txt
	@python3 scripts/layout_digest.py --check $(RELEASE_CHECK_DIR)/digests.txt

# The same check on a GDS with one byte changed outside its dates, which must fail
layout-digests-bad:
	@mkdir -p build/hold_bad
	@python3 -c 'import sys; data = bytearray(open(sys.argv[1], "rb").read()); data[len(data) // 2] ^= 1; \
	  open(sys.argv[2], "wb").write(data)' $(FLOW_RESULTS)/6_final.gds build/hold_bad/6_final$(GRADE_SUFFIX).gds
	@grep ' $(FLOW_RESULTS)/6_final.gds' $(RELEASE_DIGESTS) | sed 's| $(FLOW_RESULTS)/| build/hold_bad/|; s|6_final.gds|6_final$(GRADE_SUFFIX).gds|' \
	  > build/hold_bad/digests$(GRADE_SUFFIX).txt
	@if python3 scripts/layout_digest.py --check build/hold_bad/digests$(GRADE_SUFFIX).txt; then \
	  echo "layout-digests-bad: the changed GDS passed"; exit 1; \
	else echo "layout-digests-bad: the changed GDS failed, as it should"; fi

# A picture of the final layout around the change, with the used spares and their nets marked
HOLD_PICTURE ?= runs/layout_hold$(GRADE_SUFFIX).png
HOLD_PICTURE_AREA ?= 450 0 1350 450

.PHONY: hold-picture hold-report

hold-picture:
	mkdir -p $(REPORTS)
	grep -v '^#' $(HOLD_DIR)/used.txt | cut -d' ' -f1 > $(REPORTS)/hold_cells.txt
	test -s $(REPORTS)/hold_cells.txt || { echo "hold-picture: no used spares in $(HOLD_DIR)/used.txt"; exit 1; }
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_RESULTS)/6_final.def PICTURE_FILE=$(HOLD_PICTURE) \
	  PICTURE_MARK=$(REPORTS)/hold_cells.txt PICTURE_AREA="$(HOLD_PICTURE_AREA)" CHECK_LEFS="$(FLOW_LEFS)" \
	  $(OPENROAD) -no_init -no_splash -exit scripts/layout_picture.tcl > $(REPORTS)/hold_picture.log 2>&1; \
	  status=$$?; tail -3 $(REPORTS)/hold_picture.log; exit $$status

# Worst setup and hold paths through the used spares, at both corners and in both modes, on sign-off's
# parasitics of the grade
hold-report:
	mkdir -p $(REPORTS)
	grep -v '^#' $(HOLD_DIR)/used.txt | cut -d' ' -f1 > $(REPORTS)/hold_cells.txt
	test -s $(REPORTS)/hold_cells.txt || { echo "hold-report: no used spares in $(HOLD_DIR)/used.txt"; exit 1; }
	for run in setup_func setup_shift hold_func hold_shift; do \
	  for corner in slow fast; do \
	    case $$run in setup_*) delay=max ;; *) delay=min ;; esac; \
	    case $$run in *_func) sdc=$(FUNC_SDC) ;; *) sdc=$(SHIFT_SDC) ;; esac; \
	    case $$corner in slow) spef=$(SIGNOFF_SLOW_SPEF) ;; *) spef=$(SIGNOFF_FAST_SPEF) ;; esac; \
	    log=$(REPORTS)/hold_$${run}_$$corner.log; \
	    THROUGH=$(REPORTS)/hold_cells.txt COUNT=3 SLACK_MAX=100 CHECK_LEFS="$(FLOW_LEFS)" DEF=$(FLOW_RESULTS)/6_final.def SPEF=$$spef \
	      CORNER=$$corner DELAY=$$delay SDC=$$sdc $(OPENROAD) -no_init -no_splash -exit scripts/path_report.tcl \
	      > $$log 2>&1 || { tail -n 5 $$log; exit 1; }; \
	    echo "through the used spares, $$run, $$corner corner:"; grep -v -e '^\[' -e '^Warning' $$log | head -n 3; \
	  done; \
	done
