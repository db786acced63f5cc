# Scan and setup checks on a layout with spare cells, each on DEF and NETLIST (the grade's final layout by
# default)
#   make scan-checks [DEF=layout.def] [NETLIST=netlist.v]
#   make scan-checks-bad [DEF=layout.def] [NETLIST=netlist.v]

SPARE_BAD_DIR = $(GRADE_BUILD)/spare_checks_bad
SPARE_GOOD_DIR = $(GRADE_BUILD)/spare_checks
SPARE_SETUP_LIBS = $(FLOW_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT)/sg13g2_sram/lib/$(SRAM_NAME)_slow_1p08V_125C.lib

scan-checks scan-checks-bad: DEF ?= $(FLOW_RESULTS)/6_final.def
scan-checks scan-checks-bad: NETLIST ?= $(FINAL_NETLIST)

# $(call spare_floorplan_check,DEF)
spare_floorplan_check = CHECK_LEFS="$(FLOW_LEFS)" CHECK_CONFIG=$(FLOW_CONFIG) CHECK_FLOORPLAN=$(FLOORPLAN_DEF) \
  CHECK_CHAIN_SPREAD=$(CHECK_CHAIN_SPREAD) CHECK_PLACED=$(1) \
  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

# The flow's setup check, in openroad on a DEF with the slow corner's Liberty. It reads the stage's name
# from CHECK_DATABASE and writes nothing.
# $(call spare_setup_check,DEF,STAGE,FOLDER)
spare_setup_check = CORNERS= LIB_FILES="$(SPARE_SETUP_LIBS)" SCRIPTS_DIR=$(FLOW_HOME)/scripts RESULTS_DIR=$(3) \
  REPORTS_DIR=$(3) SDC_FILE=$(FLOW_SDC) CHECK_DATABASE=$(2) CHECK_DEF=$(1) CHECK_LEFS="$(FLOW_LEFS)" \
  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/checks.tcl

# $(call spare_netlist_check,TARGET,NETLIST,FOLDER)
spare_netlist_check = $(MAKE) --no-print-directory $(1) NETLIST=$(2) NETLIST_DIR=$(3)

# $(call spare_inputs,TARGET): a missing layout or netlist stops the target before any check runs
define spare_inputs
	@for file in $(DEF) $(NETLIST) $(FLOORPLAN_DEF); do \
	  test -f $$file || { echo "$(1): $$file is missing"; exit 1; }; \
	done
endef

# A check passes when it exits 0. The lines that count the spare cells left out and in use are shown with it.
# $(call spare_passed,CHECK,LOG)
spare_passed = if test $$status -eq 0; then echo "$(1): passed"; else echo "$(1): FAILED, see $(2)"; failed=1; fi; \
  grep -h 'spare.* by name' $(2) | sed 's/^/  /'

# A bad copy must fail, and on the line that reports the flop taken off its chain or its open input. The
# line is a pattern in double quotes, so that it can name the spare flop by a shell variable.
# $(call spare_failed,CHECK,LOG,LINE)
spare_failed = if test $$status -eq 0; then echo "$(1): passed, wrongly"; failed=1; \
  elif grep -q -e "$(3)" $(2); then echo "$(1): failed, as it should"; grep -h -m 1 -e "$(3)" $(2) | sed 's/^/  /'; \
  else echo "$(1): failed, but not on the changed flop, see $(2)"; failed=1; fi

# The floorplan check's chain trace, the netlist's scan shift and capture checks and the flow's setup
# check, each of which must pass
scan-checks:
	$(call spare_inputs,$@)
	@rm -rf $(SPARE_GOOD_DIR); mkdir -p $(SPARE_GOOD_DIR); failed=0; \
	$(call spare_floorplan_check,$(DEF)) > $(SPARE_GOOD_DIR)/floorplan.log 2>&1; status=$$?; \
	$(call spare_passed,floorplan check,$(SPARE_GOOD_DIR)/floorplan.log); \
	$(call spare_netlist_check,netlist-scan,$(NETLIST),$(SPARE_GOOD_DIR)/netlist) \
	  > $(SPARE_GOOD_DIR)/scan.log 2>&1; status=$$?; \
	$(call spare_passed,netlist scan check,$(SPARE_GOOD_DIR)/scan.log); \
	$(call spare_netlist_check,netlist-capture,$(NETLIST),$(SPARE_GOOD_DIR)/netlist) \
	  > $(SPARE_GOOD_DIR)/capture.log 2>&1; status=$$?; \
	$(call spare_passed,netlist capture check,$(SPARE_GOOD_DIR)/capture.log); \
	$(call spare_setup_check,$(DEF),$(basename $(notdir $(DEF))),$(SPARE_GOOD_DIR)) \
	  > $(SPARE_GOOD_DIR)/setup.log 2>&1; status=$$?; \
	$(call spare_passed,setup check,$(SPARE_GOOD_DIR)/setup.log); \
	if test $$failed -eq 0; then echo "scan-checks: every check passed on $(DEF)"; \
	else echo "scan-checks: FAIL"; exit 1; fi

# The same checks on copies of the layout with one flop taken off its chain, each of which must fail. The
# flop's successor takes its scan input net, and its own SCD goes to a tie-low net. A flop off its chain is
# still timed, so the setup check gets a copy with the same flop's D left open instead, which the timer
# reports as an unconstrained endpoint. A D on a tie-low net would not do, because the timer takes it as a
# constant. The copies are logical: the moved pins keep their old wires, which no check here reads.
# $(call spare_bad_checks,KIND,COPY,SETUP_COPY)
spare_bad_checks = folder=$(SPARE_BAD_DIR)/$(1); mkdir -p $$folder; \
  $(call spare_floorplan_check,$(SPARE_BAD_DIR)/$(2).def) > $$folder/floorplan.log 2>&1; status=$$?; \
  $(call spare_failed,floorplan check,$$folder/floorplan.log,$(spare_bad_$(1)_floorplan)); \
  $(call spare_netlist_check,netlist-scan,$(SPARE_BAD_DIR)/$(2).v,$$folder/netlist) > $$folder/scan.log 2>&1; \
  status=$$?; \
  $(call spare_failed,netlist scan check,$$folder/scan.log,$(spare_bad_$(1)_scan)); \
  $(call spare_netlist_check,netlist-capture,$(SPARE_BAD_DIR)/$(2).v,$$folder/netlist) > $$folder/capture.log 2>&1; \
  status=$$?; \
  $(call spare_failed,netlist capture check,$$folder/capture.log,$(spare_bad_$(1)_capture)); \
  $(call spare_setup_check,$(SPARE_BAD_DIR)/$(3).def,$(3),$$folder) > $$folder/setup.log 2>&1; status=$$?; \
  $(call spare_failed,setup check,$$folder/setup.log,$(spare_bad_$(1)_setup))

# Lines on which each check must fail, for each kind of copy
spare_bad_functional_floorplan = ^FAIL 1 of [0-9]* scan flops are in no chain
spare_bad_functional_scan = the chains hold [0-9]* flops
spare_bad_functional_capture = 1 flops are on no chain
spare_bad_functional_setup = ^FAIL setup: unconstrained endpoint .*/D$$
spare_bad_spare_floorplan = ^FAIL 1 of [0-9]* scan flops are in no chain.* such as $$spare$$
spare_bad_spare_scan = the chains hold [0-9]* flops.* such as $$spare$$
spare_bad_spare_capture = 1 flops are on no chain.* such as $$spare$$
spare_bad_spare_setup = ^FAIL setup: unconstrained endpoint $$spare/SCD$$

# Two kinds of copy: a functional flop off its chain, and a spare flop in use off its chain. A spare with
# its D open counts as unused, so the spare's setup copy leaves its SCD open instead. A layout without a
# spare flop in use on a chain gets the first kind only, and the target fails, because the second kind
# can't be made.
scan-checks-bad:
	$(call spare_inputs,$@)
	@rm -rf $(SPARE_BAD_DIR); mkdir -p $(SPARE_BAD_DIR)
	@$(NETLIST_PYTHON) scripts/scan_chain_order.py $(SCAN_TRACE_OPTIONS) --unchain $(SPARE_BAD_DIR) --def $(DEF) \
	  $(NETLIST) > $(SPARE_BAD_DIR)/copies.log 2>&1; status=$$?; cat $(SPARE_BAD_DIR)/copies.log; \
	  test $$status -eq 0 || test $$status -eq 3 || { echo "scan-checks-bad: no copies written"; exit 1; }
	@failed=0; \
	echo "functional flop off its chain:"; \
	$(call spare_bad_checks,functional,off_chain,open_data); \
	spare=$$(sed -n 's/^spare flop \([^ ,]*\),.*/\1/p' $(SPARE_BAD_DIR)/copies.log); \
	if test -n "$$spare"; then \
	  echo "spare flop $$spare, in use, off its chain:"; \
	  $(call spare_bad_checks,spare,spare_off_chain,spare_open_scan); \
	else \
	  echo "spare flop in use off its chain: CAN'T RUN, $(NETLIST) has no spare flop in use on a chain"; failed=1; \
	fi; \
	if test $$failed -eq 0; then echo "scan-checks-bad: every check failed on the copies, as it should"; \
	else echo "scan-checks-bad: FAIL"; exit 1; fi

.PHONY: scan-checks scan-checks-bad
