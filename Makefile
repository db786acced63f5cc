# Smiltene-EPS build: RTL checks, synthesis, layout, checks and sign-off

TOP := smiltene_eps
THREADS := 4
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
FLOW_SDC := constraints/flow.sdc
SIGNOFF_CONFIG := signoff/$(TOP).toml
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
OPENROAD := openroad

.DEFAULT_GOAL := synth

include tools/tools.mk
include flow/flow.mk
include tb/bench.mk
include model/model.mk
include scripts/netlist.mk
include scripts/views.mk

# RTL lint, with the kit's models for the cells and SRAMs that the RTL places
KIT_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v \
              $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

rtl-check:
	verilator --lint-only -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --top-module $(TOP) scripts/rtl_lint.vlt \
	  $(RTL_FILES) $(addprefix -v ,$(KIT_MODELS))

# Synthesis and its stage delays
synth: $(SYNTH_NETLIST)

stage-report: $(SYNTH_NETLIST)
	NETLIST=$(SYNTH_NETLIST) sta -no_splash -exit scripts/stage_report.tcl | tee $(SYNTH_DIR)/stages.txt

# Equivalence with the RTL, of the synthesized and of the placed netlist
PLACED_DEF = $(FLOW_RESULTS)/3_place.def
PLACED_NETLIST = $(FLOW_RESULTS)/3_place.v

equiv: $(SYNTH_NETLIST)
	$(MAKE) --no-print-directory equiv-netlist NETLIST=$(SYNTH_NETLIST) EQUIV_NAME=synth

equiv-place: $(PLACED_NETLIST)
	$(MAKE) --no-print-directory equiv-netlist NETLIST=$(PLACED_NETLIST) EQUIV_NAME=place

# Layout through placement with the chains stitched, with the flow's own checks
place: flow-place

$(PLACED_NETLIST): $(PLACED_DEF)
	DEF=$< NETLIST=$@ $(OPENROAD) -no_init -no_splash -exit scripts/def_netlist.tcl

# Sign-off
# The sign-off command, which also holds the committed views equal to the ones built here, then the
# project's own checks on the final layout (floorplan and layers, netlist simulations, stage delays, clock
# insertion, views), timed on sign-off's parasitics of each corner; every one runs, and any failure fails
# the target. The views check takes the layout as it is, because the flow's final stage writes the GDS
# again whenever it is called.
FINAL_NETLIST = $(FLOW_RESULTS)/6_final.v
SIGNOFF_PARASITICS = build/signoff/$(TOP)/parasitics

SIGNOFF_BARS ?=

signoff: flow-place flow-final views
	mkdir -p build/signoff
	rm -f build/signoff/failed
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_BARS) || touch build/signoff/failed
	CHECK_LEFS="$(FLOW_LEFS)" CHECK_CONFIG=flow/config.mk CHECK_FLOORPLAN=$(FLOW_RESULTS)/2_floorplan.def \
	  CHECK_PLACED=$(FLOW_RESULTS)/6_final.def $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl \
	  || touch build/signoff/failed
	$(MAKE) --no-print-directory netlist-scan NETLIST=$(FINAL_NETLIST) || touch build/signoff/failed
	$(MAKE) --no-print-directory netlist-reset NETLIST=$(FINAL_NETLIST) || touch build/signoff/failed
	$(MAKE) --no-print-directory netlist-latency NETLIST=$(FINAL_NETLIST) || touch build/signoff/failed
	NETLIST=$(FINAL_NETLIST) SPEF=$(SIGNOFF_PARASITICS)/slow_1p08V_125C.spef sta -no_splash -exit scripts/stage_report.tcl \
	  || touch build/signoff/failed
	for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  CORNER=$${corner%%_*} NETLIST=$(FINAL_NETLIST) SPEF=$(SIGNOFF_PARASITICS)/$$corner.spef \
	    sta -no_splash -exit scripts/clock_report.tcl || touch build/signoff/failed; \
	done
	$(MAKE) --no-print-directory views-check -o flow-final || touch build/signoff/failed
	$(MAKE) --no-print-directory hold-report || touch build/signoff/failed
	test ! -e build/signoff/failed

# The same with the release bars, under which nothing may be open
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_BARS=--release

# Worst hold endpoints of the final layout at the fast corner, in both modes, on sign-off's parasitics
SIGNOFF_FAST_SPEF = $(SIGNOFF_PARASITICS)/fast_1p32V_m40C.spef

hold-report:
	for mode in func shift; do \
	  CHECK_LEFS="$(FLOW_LEFS)" DEF=$(FLOW_RESULTS)/6_final.def SPEF=$(SIGNOFF_FAST_SPEF) CORNER=fast \
	    SDC=constraints/$$mode.sdc $(OPENROAD) -no_init -no_splash -exit scripts/hold_report.tcl \
	    > build/signoff/hold_$$mode.log 2>&1 || { tail -n 5 build/signoff/hold_$$mode.log; exit 1; }; \
	  grep -v -e '^\[' -e '^Warning' build/signoff/hold_$$mode.log > build/signoff/hold_$$mode.txt; \
	  head -n 11 build/signoff/hold_$$mode.txt; \
	done

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) --out build/signoff/function

signoff-early:
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(THREADS) --out build/signoff/early

# Continuous integration
CI_STEPS := rtl-check model-test signoff-function place equiv-place scan reset early

ci-rtl-check: rtl-check
ci-model-test: model-test
ci-signoff-function: signoff-function
ci-place: place
ci-equiv-place: equiv-place
ci-early: signoff-early

ci-scan: $(PLACED_NETLIST)
	$(MAKE) --no-print-directory netlist-scan NETLIST=$(PLACED_NETLIST)

ci-reset: $(PLACED_NETLIST)
	$(MAKE) --no-print-directory netlist-reset NETLIST=$(PLACED_NETLIST)

ci:
	@mkdir -p build/ci; passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory ci-$$step > build/ci/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); echo "PASS $$step ($$(( $$(date +%s) - start )) s)"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$step ($$(( $$(date +%s) - start )) s)"; tail -n 25 build/ci/$$step.log; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: rtl-check synth equiv equiv-place stage-report place views signoff release hold-report signoff-function signoff-early \
        ci $(addprefix ci-,$(CI_STEPS))
