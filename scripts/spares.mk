# Spare cells of a layout
#   make spare-check [SPARE_DEF=layout.def] [SPARE_START_DEF=start.def] [SPARE_STAGE=final|place]
#     [SPARE_CLUSTERS=85] [SPARE_AIM_UM=130] [SPARE_LIST=list.txt] [SPARE_USED=used.txt]
#   make spare-check-bad [SPARE_DEF=layout.def] [SPARE_CLUSTERS=85] [SPARE_USED=used.txt]
#   make spare-clock-slew [SPARE_DEF=layout.def] [SIGNOFF_PARASITICS=folder] [FUNC_SDC=constraints.sdc]

SPARE_DEF ?= $(FLOW_RESULTS)/6_final.def
SPARE_STAGE ?= final
SPARE_CLUSTERS ?= 85
SPARE_GRID ?= 7 3 8 8
SPARE_AIM_UM ?= 130
SPARE_LIST ?= $(REPORTS)/spare_list.txt
SPARE_USED ?=
SPARE_LOG ?= $(REPORTS)/spare_check.log
SPARE_WORK ?= $(GRADE_BUILD)/spare_check_bad
SPARE_NETLIST ?= $(dir $(SPARE_DEF))6_final.v
SPARE_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# $(call spare_check_run,LAYOUT,START,LIST,LOG,USED)
spare_check_run = mkdir -p $(dir $(3)) $(dir $(4)) && SPARE_DEF=$(1) SPARE_START_DEF=$(2) \
  SPARE_STAGE=$(SPARE_STAGE) SPARE_CLUSTERS=$(SPARE_CLUSTERS) SPARE_GRID="$(SPARE_GRID)" SPARE_AIM_UM=$(SPARE_AIM_UM) SPARE_LIST=$(3) \
  SPARE_USED=$(5) SPARE_LEFS="$(FLOW_LEFS)" $(OPENROAD) -no_init -no_splash -exit scripts/check_spares.tcl > $(4) 2>&1

# The start layout is compared only when it is named on the command line, because the layout flow's
# own SPARE_START_DEF (release 1.2's final layout) would not fit a layout placed from the RTL.
SPARE_COMPARED_START = $(if $(filter command line,$(origin SPARE_START_DEF)),$(SPARE_START_DEF))

spare-check:
	@$(call spare_check_run,$(SPARE_DEF),$(SPARE_COMPARED_START),$(SPARE_LIST),$(SPARE_LOG),$(SPARE_USED)); \
	  status=$$?; grep -v '^\[INFO' $(SPARE_LOG); exit $$status

# The check must fail on a copy of the layout without one cluster, on one with an unused spare's input
# open, and on one with a spare used but not listed. The copy writer names the FAIL line to expect and,
# where a used list is given, writes the used list that goes with the copy (for the last fault, the list
# without one of its spares).
SPARE_BAD = $(SPARE_WORK)/bad_$$fault
SPARE_BAD_USED = $(if $(SPARE_USED),$(SPARE_BAD).used.txt)

spare-check-bad:
	@mkdir -p $(SPARE_WORK)
	@for fault in cluster open unlisted; do \
	  $(OPENROAD) -python -no_splash scripts/spare_bad_copy.py $(addprefix --lef ,$(FLOW_LEFS)) \
	    --def $(SPARE_DEF) $(if $(SPARE_USED),--used $(SPARE_USED) --used-out $(SPARE_BAD_USED)) \
	    --fault $$fault --out $(SPARE_BAD).def --expect $(SPARE_BAD).expect > $(SPARE_BAD).copy.log 2>&1 \
	    || { tail -n 5 $(SPARE_BAD).copy.log; echo "FAIL no copy with the $$fault fault"; exit 1; }; \
	  grep -v -e '^\[' $(SPARE_BAD).copy.log; \
	  expected=$$(cat $(SPARE_BAD).expect); \
	  test -n "$$expected" || { echo "FAIL no expected line for the $$fault copy"; exit 1; }; \
	  if $(call spare_check_run,$(SPARE_BAD).def,,$(SPARE_BAD).list.txt,$(SPARE_BAD).log,$(SPARE_BAD_USED)); then \
	    echo "FAIL the spare check passed the copy with the $$fault fault"; exit 1; \
	  fi; \
	  grep -E "$$expected" $(SPARE_BAD).log || { tail -n 5 $(SPARE_BAD).log; \
	    echo "FAIL the spare check failed on the $$fault copy for another reason"; exit 1; }; \
	  echo "spare check on the copy with the $$fault fault: failed, as it should"; \
	done

# Clock slew at the spare flops on sign-off's parasitics, one corner a session
spare-clock-slew:
	@mkdir -p $(REPORTS)
	@failed=0; \
	for corner in $(SPARE_CORNERS); do \
	  log=$(REPORTS)/spare_clock_slew_$${corner%%_*}.log; \
	  CORNER=$${corner%%_*} NETLIST=$(SPARE_NETLIST) SPEF=$(SIGNOFF_PARASITICS)/$$corner.spef SDC=$(FUNC_SDC) \
	    sta -no_splash -exit scripts/clock_slew.tcl > $$log 2>&1 || failed=1; \
	  grep -v -e '^Warning' $$log; \
	done; \
	test $$failed -eq 0

.PHONY: spare-check spare-check-bad spare-clock-slew
