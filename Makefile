# Smiltene-EPS build: RTL checks, synthesis, layout, checks and sign-off

TOP := smiltene_eps
THREADS := 4

# Speed grades and the single-port derivative
# Both grades are the same RTL, outline and pins. The 140 MHz grade has its own constraints, flow
# settings and build folder, and every target below acts on the level named by GRADE. The single-port
# derivative (GRADE=sp) is the 120 MHz grade's RTL and constraints with the single-port line buffer, which
# the define in its design file selects, in an outline and layout of its own.
GRADES := 120 140 sp
GRADE ?= 120
SRAM_NAME := RM_IHPSG13_2P_512x16_c2_bm_bist
SRAM_CAPTURE_LOGIC := 0
SDC_SUFFIX :=
ifeq ($(GRADE),120)
  NAME := $(TOP)
  GRADE_SUFFIX :=
  GRADE_BUILD := build
  FLOW_VARIANT := base
  DESIGN_FILE := design.json
  SRAM_LEAD_NS := 0
else ifeq ($(GRADE),140)
  NAME := $(TOP)_140
  GRADE_SUFFIX := _140
  SDC_SUFFIX := _140
  GRADE_BUILD := build/140
  FLOW_VARIANT := 140
  DESIGN_FILE := designs/$(NAME).json
  SRAM_LEAD_NS := 0.4
else ifeq ($(GRADE),sp)
  NAME := $(TOP)_sp
  GRADE_SUFFIX := _sp
  GRADE_BUILD := build/sp
  FLOW_VARIANT := sp
  DESIGN_FILE := designs/$(NAME).json
  SRAM_NAME := RM_IHPSG13_1P_256x64_c2_bm_bist
  SRAM_CAPTURE_LOGIC := 2
  SRAM_LEAD_NS := 0.5
  SPARE_GRID := 7 4 7 6
  SPARE_CLUSTERS := 70
else
  $(error GRADE must be one of $(GRADES))
endif
# The scripts of the checks and reports read the SRAM's name, and the levels of gates between its read data and
# the capture flops (scripts/clock_report.tcl), from the environment.
export SRAM_NAME SRAM_CAPTURE_LOGIC
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
# the kit's behavioural model behind the SRAM's own
SRAM_MODELS := $(if $(findstring _1P_,$(SRAM_NAME)),RM_IHPSG13_1P_core_behavioral_bm_bist.v,RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
RTL_DEFINES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)")).get("defines", [])))')
# The SRAM clock lead that the clock report holds a routed layout to, at the slow corner: at or before the
# capture flops at 120 MHz, 0.4 ns ahead at 140 MHz and 0.5 ns ahead in the single-port derivative, whose SRAM
# inputs need the lead for hold (SRAM_LEAD_NS, above), and at most 1.2 ns in all, where the SRAM inputs keep
# about 2 ns of setup at 140 MHz (specification, section SRAM read and clock lead)
SRAM_LEAD_MAX_NS := 1.2
# Release 1.1, the start of release 1.2's layouts: its commit, rebuilt by its own make in a folder of its
# own (flow/eco.mk), and the digests of what it made. Synthesis builds its operators as that release's
# synthesis did (tools/tools.mk), so that the new netlist can be proved against the released layout.
ECO_START_COMMIT := 12ce85c15a7d1efeff7b663a9b027d9b94132591
ECO_START_SOURCE := build/start/src
ECO_START_DIGESTS := flow/release_1_1.sha256
SYNTH_LIKE_DIR := build/start/choices$(SDC_SUFFIX)
SYNTH_LIKE := $(SYNTH_LIKE_DIR)/choices.txt
SYNTH_LIKE_NETLIST := $(ECO_START_SOURCE)/$(if $(SDC_SUFFIX),build/140,build)/synth/$(TOP).v

PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_FILE)"))["clocks"][0]["period_ns"])')
FUNC_SDC := constraints/func$(SDC_SUFFIX).sdc
SHIFT_SDC := constraints/shift.sdc
FLOW_SDC := constraints/flow$(SDC_SUFFIX).sdc
FLOW_CONFIG := flow/config$(GRADE_SUFFIX).mk
SYNTH_DIR := $(GRADE_BUILD)/synth
# Layouts
# Release 1.5's layouts are built by the flow from the RTL (LAYOUT=rtl), and their abstract must keep release
# 1.4's of the same grade in all but the antenna figures. Release 1.4's layouts are release 1.3's with the
# HOLD register put in by metal alone (LAYOUT=hold, flow/hold.mk). Release 1.3's were release 1.2's with
# spare cells put in (LAYOUT=spare, flow/spare.mk), and release 1.2's were functional ECOs on release 1.1's
# (LAYOUT=eco, flow/eco.mk). Each has a folder of its own.
LAYOUT ?= rtl
ifeq ($(LAYOUT),hold)
  FLOW_WORK := $(GRADE_BUILD)/hold
  LAYOUT_FINAL := hold-final
else ifeq ($(LAYOUT),spare)
  FLOW_WORK := $(GRADE_BUILD)/spare
  LAYOUT_FINAL := spare-final
else ifeq ($(LAYOUT),eco)
  FLOW_WORK := $(GRADE_BUILD)/eco
  LAYOUT_FINAL := eco-final
else ifeq ($(LAYOUT),rtl)
  FLOW_WORK := $(GRADE_BUILD)/flow
  LAYOUT_FINAL := flow-final
  SIGNOFF_SUFFIX := _rtl
  VIEWS_COMPARE := views/$(NAME).lef
else
  $(error LAYOUT must be hold, spare, eco or rtl)
endif
# The derivative has only its layout from the RTL, whose configuration, views and reports carry its own name.
ifeq ($(GRADE),sp)
  ifneq ($(LAYOUT),rtl)
    $(error the single-port derivative has only LAYOUT=rtl)
  endif
  SIGNOFF_SUFFIX :=
  VIEWS_COMPARE :=
endif
# The layout from the RTL has a sign-off configuration, views and reports of its own, named NAME-rtl.
SIGNOFF_CONFIG := signoff/$(NAME)$(SIGNOFF_SUFFIX).toml
SIGNOFF_NAME := $(NAME)$(subst _,-,$(SIGNOFF_SUFFIX))
VIEWS_DIR := $(GRADE_BUILD)/views$(SIGNOFF_SUFFIX)
VIEWS_NAME := $(NAME)
REPORTS := build/reports/$(SIGNOFF_NAME)
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
OPENROAD := openroad

.DEFAULT_GOAL := synth

include tools/tools.mk
include flow/flow.mk
include flow/eco.mk
include flow/spare.mk
include flow/hold.mk
include tb/bench.mk
include tests/compare/compare.mk
include tests/mutants/mutants.mk
include tests/scan_reset/scan_reset.mk
include tests/edges/edges.mk
include model/model.mk
include scripts/netlist.mk
include scripts/views.mk
include scripts/spare_checks.mk
include scripts/spares.mk
GDS_COMPARE_REF = $(if $(filter hold,$(LAYOUT)),$(HOLD_START_GDS))
include scripts/gds_compare.mk
include scripts/power.mk

# RTL lint, with the kit's models for the cells and SRAMs that the RTL places
KIT_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              $(KIT)/sg13g2_sram/verilog/$(SRAM_NAME).v $(KIT)/sg13g2_sram/verilog/$(SRAM_MODELS)

rtl-check:
	verilator --lint-only -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --top-module $(TOP) scripts/rtl_lint.vlt \
	  $(addprefix -D,$(RTL_DEFINES)) $(RTL_FILES) $(addprefix -v ,$(KIT_MODELS))

# Synthesis and its stage delays
synth: $(SYNTH_NETLIST)

stage-report: $(SYNTH_NETLIST)
	NETLIST=$(SYNTH_NETLIST) SDC=$(FUNC_SDC) sta -no_splash -exit scripts/stage_report.tcl | tee $(SYNTH_DIR)/stages.txt

# Equivalence with the RTL, of the synthesized and of the placed netlist
PLACED_DEF = $(FLOW_RESULTS)/3_place.def
PLACED_NETLIST = $(FLOW_RESULTS)/3_place.v

equiv: $(SYNTH_NETLIST)
	$(MAKE) --no-print-directory equiv-netlist NETLIST=$(SYNTH_NETLIST) EQUIV_NAME=synth$(GRADE_SUFFIX)

equiv-place: $(PLACED_NETLIST)
	$(MAKE) --no-print-directory equiv-netlist NETLIST=$(PLACED_NETLIST) EQUIV_NAME=place$(GRADE_SUFFIX)

# The 140 MHz grade's constraints and design description are written from the 120 MHz grade's.
grade-files:
	python3 scripts/grade_files.py

grade-files-check:
	rm -rf build/grade_files
	python3 scripts/grade_files.py --out build/grade_files
	for file in constraints/func_140.sdc constraints/flow_140.sdc designs/$(TOP)_140.json; do \
	  cmp $$file build/grade_files/$$file || { echo "$$file is not the one that make grade-files writes"; exit 1; }; \
	done
	echo "grade files are up to date"

# Layout through placement with the chains stitched, with the flow's own checks
place: flow-place

$(PLACED_NETLIST): $(PLACED_DEF)
	DEF=$< NETLIST=$@ $(OPENROAD) -no_init -no_splash -exit scripts/def_netlist.tcl

# Sign-off
# The sign-off command, which also holds the committed views equal to the ones built here, then the
# project's own checks on the final layout (floorplan and layers, netlist simulations, stage delays, clock
# insertion, views), timed on sign-off's parasitics of each corner; every one runs, and any failure fails
# the target. The views check takes the layout as it is, because the flow's final stage writes the GDS
# again whenever it is called. make signoff and make release do this for both grades, one after the
# other, or side by side under make -j2.
FINAL_NETLIST = $(FLOW_RESULTS)/6_final.v
SIGNOFF_PARASITICS = build/signoff/$(SIGNOFF_NAME)/parasitics
SIGNOFF_FAILED = $(REPORTS)/failed

SIGNOFF_BARS ?=

signoff: $(GRADES:%=signoff-%)

release: $(GRADES:%=release-%)

# Each grade builds one stage after the other, because the layout flow's own make is not safe in parallel.
# Release 1.1's sources, from which synthesis takes its operator choices, come out once before the levels start
# side by side, and so do the choices themselves, since the 120 MHz grade and the derivative share them; two
# levels that made them side by side raced in one folder. The older releases' layouts (LAYOUT=eco, spare or
# hold) also take out release 1.2's and 1.3's sources and the trees below them (flow/hold.mk).
signoff-% release-%: $(ECO_START_SOURCE)/.commit $(SYNTH_LIKE) \
  $(if $(filter spare hold,$(LAYOUT)),$(SPARE_START_SOURCE)/.commit) \
  $(if $(filter hold,$(LAYOUT)),$(HOLD_START_SOURCE)/.commit hold-start-sources)
	$(MAKE) -j1 --no-print-directory $(firstword $(subst -, ,$@))-grade GRADE=$*

signoff-grade: $(if $(filter eco spare hold,$(LAYOUT)),,flow-place) $(LAYOUT_FINAL) views
	mkdir -p $(REPORTS)
	rm -f $(SIGNOFF_FAILED)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_BARS) || touch $(SIGNOFF_FAILED)
	CHECK_LEFS="$(FLOW_LEFS)" CHECK_CONFIG=$(FLOW_CONFIG) CHECK_FLOORPLAN=$(FLOORPLAN_DEF) CHECK_CHAIN_SPREAD=$(CHECK_CHAIN_SPREAD) \
	  CHECK_PLACED=$(FLOW_RESULTS)/6_final.def $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl \
	  || touch $(SIGNOFF_FAILED)
	CHECK_LEFS="$(FLOW_LEFS)" CHECK_CONFIG=$(FLOW_CONFIG) CHECK_PLACED=$(FLOW_RESULTS)/6_final.def \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_fanout.tcl || touch $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory netlist-scan NETLIST=$(FINAL_NETLIST) NETLIST_NAME=final$(GRADE_SUFFIX) \
	  || touch $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory netlist-reset NETLIST=$(FINAL_NETLIST) NETLIST_NAME=final$(GRADE_SUFFIX) \
	  || touch $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory netlist-latency NETLIST=$(FINAL_NETLIST) NETLIST_NAME=final$(GRADE_SUFFIX) \
	  NETLIST_PERIOD_PS=$(PERIOD_PS) || touch $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory netlist-capture NETLIST=$(FINAL_NETLIST) NETLIST_NAME=final$(GRADE_SUFFIX) \
	  || touch $(SIGNOFF_FAILED)
	$(if $(filter hold rtl,$(LAYOUT)),$(MAKE) --no-print-directory netlist-hold NETLIST=$(FINAL_NETLIST) \
	  NETLIST_NAME=final$(GRADE_SUFFIX) NETLIST_PERIOD_PS=$(PERIOD_PS) || touch $(SIGNOFF_FAILED))
	NETLIST=$(FINAL_NETLIST) SPEF=$(SIGNOFF_PARASITICS)/slow_1p08V_125C.spef SDC=$(FUNC_SDC) \
	  sta -no_splash -exit scripts/stage_report.tcl || touch $(SIGNOFF_FAILED)
	for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  CORNER=$${corner%%_*} NETLIST=$(FINAL_NETLIST) SPEF=$(SIGNOFF_PARASITICS)/$$corner.spef SDC=$(FUNC_SDC) \
	    SRAM_LEAD_NS=$(SRAM_LEAD_NS) SRAM_LEAD_MAX_NS=$(SRAM_LEAD_MAX_NS) sta -no_splash -exit scripts/clock_report.tcl \
	    || touch $(SIGNOFF_FAILED); \
	done
	$(MAKE) --no-print-directory views-check -o $(LAYOUT_FINAL) || touch $(SIGNOFF_FAILED)
	$(if $(VIEWS_COMPARE),$(MAKE) --no-print-directory views-compare -o $(LAYOUT_FINAL) || touch $(SIGNOFF_FAILED))
	$(MAKE) --no-print-directory path-report || touch $(SIGNOFF_FAILED)
	$(if $(filter eco,$(LAYOUT)),$(MAKE) --no-print-directory eco-report || touch $(SIGNOFF_FAILED))
	$(if $(filter spare,$(LAYOUT)),$(MAKE) --no-print-directory spare-check SPARE_START_DEF=$(SPARE_START_DEF) \
	  || touch $(SIGNOFF_FAILED))
	$(if $(filter rtl,$(LAYOUT)),$(MAKE) --no-print-directory spare-check || touch $(SIGNOFF_FAILED))
	$(if $(filter rtl,$(LAYOUT)),$(MAKE) --no-print-directory sram-path-report || touch $(SIGNOFF_FAILED))
	$(if $(filter spare hold rtl,$(LAYOUT)),$(MAKE) --no-print-directory spare-clock-slew || touch $(SIGNOFF_FAILED))
	$(if $(filter hold,$(LAYOUT)),$(MAKE) --no-print-directory spare-check SPARE_START_DEF=$(HOLD_START_DEF) \
	  SPARE_USED=$(HOLD_DIR)/used.txt || touch $(SIGNOFF_FAILED))
	$(if $(filter hold,$(LAYOUT)),$(MAKE) --no-print-directory gds-compare || touch $(SIGNOFF_FAILED))
	$(if $(filter hold,$(LAYOUT)),$(MAKE) --no-print-directory layout-digests-check || touch $(SIGNOFF_FAILED))
	test ! -e $(SIGNOFF_FAILED)

# The floorplan check on a copy of the floorplan with the die 0.48 um wider, which it must fail, with the
# placed layout (3_place) that CI builds
FLOORPLAN_BAD_DIR = $(GRADE_BUILD)/floorplan_bad

floorplan-check-bad:
	rm -rf $(FLOORPLAN_BAD_DIR)
	mkdir -p $(FLOORPLAN_BAD_DIR)
	awk '/^DIEAREA \( 0 0 \) \( [0-9]+ [0-9]+ \) ;$$/ { $$7 += 480; wider++ } { print } END { exit wider != 1 }' \
	  $(FLOORPLAN_DEF) > $(FLOORPLAN_BAD_DIR)/2_floorplan.def \
	  || { echo "floorplan-check-bad: no single DIEAREA line to widen"; exit 1; }
	grep '^DIEAREA' $(FLOORPLAN_BAD_DIR)/2_floorplan.def
	if CHECK_LEFS="$(FLOW_LEFS)" CHECK_CONFIG=$(FLOW_CONFIG) CHECK_FLOORPLAN=$(FLOORPLAN_BAD_DIR)/2_floorplan.def \
	  CHECK_CHAIN_SPREAD=$(CHECK_CHAIN_SPREAD) CHECK_PLACED=$(PLACED_DEF) \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl > $(FLOORPLAN_BAD_DIR)/check.log 2>&1; then \
	  cat $(FLOORPLAN_BAD_DIR)/check.log; echo "floorplan-check-bad: the check passed another outline"; exit 1; \
	fi
	grep '^FAIL die' $(FLOORPLAN_BAD_DIR)/check.log
	@echo "floorplan-check-bad: the check failed the wider outline, as it must"

# The same with the release bars, under which nothing may be open
release-grade:
	$(MAKE) --no-print-directory signoff-grade SIGNOFF_BARS=--release

PERIOD_PS = $(shell python3 -c 'print(round($(PERIOD_NS) * 1000))')

# Worst hold endpoints of the final layout at the fast corner in both modes, and worst setup endpoints at
# the slow corner in the functional mode, on sign-off's parasitics
SIGNOFF_FAST_SPEF = $(SIGNOFF_PARASITICS)/fast_1p32V_m40C.spef
SIGNOFF_SLOW_SPEF = $(SIGNOFF_PARASITICS)/slow_1p08V_125C.spef

path-report:
	mkdir -p $(REPORTS)
	for run in hold_func hold_shift setup_func; do \
	  case $$run in \
	    hold_func) delay=min; corner=fast; sdc=$(FUNC_SDC); spef=$(SIGNOFF_FAST_SPEF) ;; \
	    hold_shift) delay=min; corner=fast; sdc=$(SHIFT_SDC); spef=$(SIGNOFF_FAST_SPEF) ;; \
	    setup_func) delay=max; corner=slow; sdc=$(FUNC_SDC); spef=$(SIGNOFF_SLOW_SPEF) ;; \
	  esac; \
	  CHECK_LEFS="$(FLOW_LEFS)" DEF=$(FLOW_RESULTS)/6_final.def SPEF=$$spef CORNER=$$corner DELAY=$$delay \
	    SDC=$$sdc $(OPENROAD) -no_init -no_splash -exit scripts/path_report.tcl \
	    > $(REPORTS)/$$run.log 2>&1 || { tail -n 5 $(REPORTS)/$$run.log; exit 1; }; \
	  grep -v -e '^\[' -e '^Warning' $(REPORTS)/$$run.log > $(REPORTS)/$$run.txt; \
	  echo "$$run:"; head -n 6 $(REPORTS)/$$run.txt; \
	done

# Worst setup and hold of each SRAM's inputs and of its read into the capture flops, at both corners, on
# sign-off's parasitics
sram-path-report:
	mkdir -p $(REPORTS)
	for run in slow_max slow_min fast_max fast_min; do \
	  corner=$${run%_*}; delay=$${run#*_}; \
	  spef=$$( [ $$corner = slow ] && echo $(SIGNOFF_SLOW_SPEF) || echo $(SIGNOFF_FAST_SPEF) ); \
	  CHECK_LEFS="$(FLOW_LEFS)" DEF=$(FLOW_RESULTS)/6_final.def SPEF=$$spef CORNER=$$corner DELAY=$$delay \
	    SDC=$(FUNC_SDC) $(OPENROAD) -no_init -no_splash -exit scripts/sram_paths.tcl \
	    > $(REPORTS)/sram_$$run.log 2>&1; status=$$?; \
	  grep -v -e '^\[' -e '^Warning' $(REPORTS)/sram_$$run.log | grep -v '^corner' ; \
	  grep -q '^SRAM PATHS DONE' $(REPORTS)/sram_$$run.log && test $$status -eq 0 || exit 1; \
	done

# The same worst paths on the views' parasitics, the flow's extraction with the metal fill and sign-off's
# corner factors, which sign-off's own extraction leaves out: an estimate of the fill's effect
fill-report: views
	mkdir -p $(REPORTS)
	for run in hold_func setup_func; do \
	  case $$run in \
	    hold_func) delay=min; corner=fast ;; \
	    setup_func) delay=max; corner=slow ;; \
	  esac; \
	  CHECK_LEFS="$(FLOW_LEFS)" DEF=$(FLOW_RESULTS)/6_final.def SPEF=$(VIEW)_$$corner.spef CORNER=$$corner DELAY=$$delay \
	    SDC=$(FUNC_SDC) $(OPENROAD) -no_init -no_splash -exit scripts/path_report.tcl \
	    > $(REPORTS)/fill_$$run.log 2>&1 || { tail -n 5 $(REPORTS)/fill_$$run.log; exit 1; }; \
	  grep -v -e '^\[' -e '^Warning' $(REPORTS)/fill_$$run.log > $(REPORTS)/fill_$$run.txt; \
	  echo "with fill, $$run:"; head -n 6 $(REPORTS)/fill_$$run.txt; \
	done

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) \
	  --out build/signoff/function$(GRADE_SUFFIX)

signoff-early:
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(THREADS) --out build/signoff/early$(GRADE_SUFFIX)

# The testbench at the grade's clock
bench-grade:
	$(MAKE) --no-print-directory bench BENCH_PERIOD_NS=$(PERIOD_NS) BENCH_DIR=$(GRADE_BUILD)/tb

# Continuous integration
# Steps that end in -140 run on the 140 MHz grade and steps that end in -sp on the single-port derivative. The
# layout steps take the flow from the RTL (LAYOUT=rtl): placement with the spare grid check and the floorplan
# check on a wider outline, the 120 MHz grade's clock tree with its SRAM clock lead and the SRAM clock branch
# stopping on a window that it cannot meet, and the final layout with the floorplan, fanout, spare and netlist
# checks on it. The compare steps run release 1.4's RTL and the current RTL side by side, and compare-sp
# release 1.5's RTL and the derivative's. scan-reset-bad runs the scan-mode reset test on a copy of the RTL
# without the reset bypass, in the 140 MHz group, which is the shortest. Release 1.4's layouts (LAYOUT=hold)
# are not built here. The common steps run first, then the three levels' steps side by side, each level's in
# order.
CI_COMMON := rtl-check model-test grade-files
CI_120 := signoff-function place floorplan-bad cts final equiv-place scan reset early
CI_140 := signoff-function-140 scan-reset-bad place-140 final-140 equiv-place-140 scan-140 early-140
CI_SP := signoff-function-sp place-sp floorplan-bad-sp final-sp equiv-place-sp early-sp
# The side-by-side simulations need only the RTL and git's history, and run as a group of their own beside the
# levels' groups.
CI_COMPARE := compare compare-bad compare-sp compare-sp-bad
CI_STEPS := $(CI_COMMON) $(CI_120) $(CI_140) $(CI_SP) $(CI_COMPARE)

ci-rtl-check: rtl-check
ci-model-test: model-test
ci-grade-files: grade-files-check
ci-signoff-function: signoff-function

ci-compare: compare
ci-compare-bad: compare-bad
ci-scan-reset-bad: scan-reset-bad

ci-place ci-floorplan-bad ci-cts ci-final ci-equiv-place ci-early ci-scan ci-reset:
	$(MAKE) --no-print-directory ci-rtl-$(patsubst ci-%,%,$@) LAYOUT=rtl

ci-rtl-place: place
	$(MAKE) --no-print-directory spare-check SPARE_STAGE=place SPARE_DEF=$(PLACED_DEF)
# The clock tree from the RTL, with the clock report's SRAM lead check on it, and the SRAM clock branch
# stopping on a lead window that no level of the tree can meet
ci-rtl-cts: flow-cts-check
	$(MAKE) --no-print-directory flow-sram-clock-bad

ci-rtl-floorplan-bad: place
	$(MAKE) --no-print-directory floorplan-check-bad

# The final layout, with the checks that need no sign-off parasitics
ci-rtl-final: flow-final
	CHECK_LEFS="$(FLOW_LEFS)" CHECK_CONFIG=$(FLOW_CONFIG) CHECK_FLOORPLAN=$(FLOORPLAN_DEF) \
	  CHECK_CHAIN_SPREAD=$(CHECK_CHAIN_SPREAD) CHECK_PLACED=$(FLOW_RESULTS)/6_final.def \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl
	CHECK_LEFS="$(FLOW_LEFS)" CHECK_CONFIG=$(FLOW_CONFIG) CHECK_PLACED=$(FLOW_RESULTS)/6_final.def \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_fanout.tcl
	$(MAKE) --no-print-directory spare-check
	for check in scan reset capture; do \
	  $(MAKE) --no-print-directory netlist-$$check NETLIST=$(FINAL_NETLIST) NETLIST_NAME=final$(GRADE_SUFFIX) || exit 1; \
	done
	for check in latency hold; do \
	  $(MAKE) --no-print-directory netlist-$$check NETLIST=$(FINAL_NETLIST) NETLIST_NAME=final$(GRADE_SUFFIX) \
	    NETLIST_PERIOD_PS=$(PERIOD_PS) || exit 1; \
	done

ci-rtl-equiv-place: equiv-place
ci-rtl-early: signoff-early

ci-rtl-scan: $(PLACED_NETLIST)
	$(MAKE) --no-print-directory netlist-scan NETLIST=$(PLACED_NETLIST) NETLIST_NAME=place$(GRADE_SUFFIX)

ci-rtl-reset: $(PLACED_NETLIST)
	$(MAKE) --no-print-directory netlist-reset NETLIST=$(PLACED_NETLIST) NETLIST_NAME=place$(GRADE_SUFFIX)

ci-%-140:
	$(MAKE) --no-print-directory ci-$* GRADE=140

ci-compare-sp: compare-sp
ci-compare-sp-bad: compare-sp-bad

ci-%-sp:
	$(MAKE) --no-print-directory ci-$* GRADE=sp

# $(call ci_steps,STEPS,SUMMARY): each step's log in build/ci, a line for each step in SUMMARY. Each step runs
# under -j1, because the layout flow's own make is not safe in parallel.
define ci_steps
	passed=0; failed=0; : > $(2); \
	for step in $(1); do \
	  start=$$(date +%s); \
	  if $(MAKE) -j1 --no-print-directory ci-$$step > build/ci/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); echo "PASS $$step ($$(( $$(date +%s) - start )) s)" | tee -a $(2); \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$step ($$(( $$(date +%s) - start )) s)" | tee -a $(2); \
	    tail -n 25 build/ci/$$step.log; \
	  fi; \
	done; \
	test $$failed -eq 0
endef

ci-group-common:
	@$(call ci_steps,$(CI_COMMON),build/ci/summary_common.txt)

ci-group-120:
	@$(call ci_steps,$(CI_120),build/ci/summary_120.txt)

ci-group-140:
	@$(call ci_steps,$(CI_140),build/ci/summary_140.txt)

ci-group-sp:
	@$(call ci_steps,$(CI_SP),build/ci/summary_sp.txt)

ci-group-compare:
	@$(call ci_steps,$(CI_COMPARE),build/ci/summary_compare.txt)

# The level groups share nothing but the synthesis choices and the earlier releases' sources, which the
# common group's first sign-off steps do not need: they are made once before the groups start.
ci:
	@mkdir -p build/ci; rm -f build/ci/summary_*.txt; start=$$(date +%s); \
	$(MAKE) --no-print-directory ci-group-common; \
	$(MAKE) --no-print-directory $(SYNTH_LIKE) $(ECO_START_SOURCE)/.commit > build/ci/prepare.log 2>&1 \
	  || { echo "FAIL prepare"; tail -n 25 build/ci/prepare.log; }; \
	$(MAKE) --no-print-directory -j4 ci-group-120 ci-group-140 ci-group-sp ci-group-compare; \
	passed=$$(cat build/ci/summary_*.txt | grep -c '^PASS'); failed=$$(cat build/ci/summary_*.txt | grep -c '^FAIL'); \
	echo "$$passed passed, $$failed failed, of $(words $(CI_STEPS)) steps ($$(( $$(date +%s) - start )) s)"; \
	test $$failed -eq 0 && test $$passed -eq $(words $(CI_STEPS))

.PHONY: rtl-check synth equiv equiv-place grade-files grade-files-check stage-report place views signoff release \
        signoff-grade release-grade path-report sram-path-report fill-report signoff-function signoff-early bench-grade \
        floorplan-check-bad \
        ci ci-group-common ci-group-120 ci-group-140 ci-group-sp ci-group-compare ci-compare-sp ci-compare-sp-bad \
        $(addprefix ci-,$(filter-out %-140 %-sp,$(CI_STEPS))) ci-rtl-place ci-rtl-cts ci-rtl-equiv-place ci-rtl-early ci-rtl-scan ci-rtl-reset \
        ci-rtl-floorplan-bad ci-rtl-final
