# Hand-off views of the routed block, each corner's timing model in a session of its own
VIEWS_DIR ?= build/views
VIEWS_WORK ?= $(VIEWS_DIR)_work
VIEWS_NAME ?= $(TOP)
VIEW = $(VIEWS_DIR)/$(VIEWS_NAME)
VIEWS_FILES = $(addprefix $(VIEW),.gds .v .lef _slow.lib _fast.lib _slow.spef _fast.spef _func.sdc _shift.sdc)
VIEWS_INPUTS = $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.spef scripts/views.tcl $(FLOW_CONFIG)
VIEWS_RUN = $(FLOW_RUN) VIEWS_DIR=$(abspath $(VIEWS_DIR)) VIEWS_NAME=$(VIEWS_NAME) LOG_DIR=$(abspath $(VIEWS_WORK)) \
  RUN_SCRIPT=$(abspath scripts/views.tcl)

# The spare list of a layout with spare cells: cluster, place, each spare flop's clock and net, and on a
# metal-only change the spares it used, with what each now does
ifneq ($(filter spare hold rtl,$(LAYOUT)),)
  VIEWS_FILES += $(VIEW)_spares.txt
endif
VIEWS_SPARE_USED = $(if $(filter hold,$(LAYOUT)),$(FLOW_WORK)/hold/used.txt)

$(VIEW)_spares.txt: $(FLOW_RESULTS)/6_final.def scripts/check_spares.tcl scripts/spare_reach.py $(VIEWS_SPARE_USED)
	mkdir -p $(VIEWS_WORK)
	$(MAKE) --no-print-directory spare-check SPARE_DEF=$< SPARE_USED=$(VIEWS_SPARE_USED) SPARE_LIST=$@ \
	  SPARE_LOG=$(VIEWS_WORK)/spare_check.log > /dev/null || { rm -f $@; tail -n 20 $(VIEWS_WORK)/spare_check.log; exit 1; }

views: $(LAYOUT_FINAL)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views-files

# Views of earlier builds that are no longer made go too.
views-files: $(VIEWS_FILES)
	rm -f $(VIEW).spef $(VIEW).sdc $(VIEWS_DIR)/model.sdc

# The models are timed without the ports' driving cell, which would count into every arc.
$(VIEWS_WORK)/model.sdc: $(FUNC_SDC)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(VIEW)_slow.lib $(VIEW)_slow.spef $(VIEW).lef &: $(VIEWS_INPUTS) $(VIEWS_WORK)/model.sdc
	mkdir -p $(VIEWS_DIR)
	$(VIEWS_RUN) CORNERS=slow VIEWS_SDC=$(abspath $(VIEWS_WORK)/model.sdc) RUN_LOG_NAME_STEM=model_slow

$(VIEW)_fast.lib $(VIEW)_fast.spef &: $(VIEWS_INPUTS) $(VIEWS_WORK)/model.sdc
	mkdir -p $(VIEWS_DIR)
	$(VIEWS_RUN) CORNERS=fast VIEWS_SDC=$(abspath $(VIEWS_WORK)/model.sdc) RUN_LOG_NAME_STEM=model_fast

# Each mode's constraints, resolved at the slow corner
$(VIEW)_func.sdc: $(FUNC_SDC) $(VIEW)_slow.spef $(VIEWS_INPUTS)
	$(VIEWS_RUN) CORNERS=slow VIEWS_MODE=func VIEWS_SDC=$(abspath $<) RUN_LOG_NAME_STEM=sdc_func

$(VIEW)_shift.sdc: $(SHIFT_SDC) $(VIEW)_slow.spef $(VIEWS_INPUTS)
	$(VIEWS_RUN) CORNERS=slow VIEWS_MODE=shift VIEWS_SDC=$(abspath $<) RUN_LOG_NAME_STEM=sdc_shift

$(VIEW).gds: $(FLOW_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEW).v: $(FLOW_RESULTS)/6_final.v
	mkdir -p $(@D)
	cp $< $@

# Checks of the views against the final layout, and of those checks on bad copies of the views
VIEWS_CHECK = CHECK_VIEWS=$(VIEWS_DIR) CHECK_WORK=$(VIEWS_WORK)/check CHECK_THREADS=$(THREADS) \
  CHECK_NAME=$(VIEWS_NAME) CHECK_PERIOD_NS=$(PERIOD_NS) \
  CHECK_LEFS="$(FLOW_LEFS)" CHECK_DEF=$(FLOW_RESULTS)/6_final.def CHECK_NETLIST=$(FLOW_RESULTS)/6_final.v

views-check: views
	$(VIEWS_CHECK) tclsh scripts/check_views.tcl

views-check-bad: views
	$(VIEWS_CHECK) tclsh scripts/check_views_bad.tcl

# The abstract against the one that it replaces (VIEWS_COMPARE, set by the layout). The pins' antenna
# figures may differ, and their list goes to the log and to the reports.
VIEWS_COMPARE ?=
VIEWS_ANTENNA = $(REPORTS)/lef_antenna.txt

views-compare: views
	test -n "$(VIEWS_COMPARE)" || { echo "views-compare: no abstract to compare with"; exit 1; }
	mkdir -p $(REPORTS)
	tclsh scripts/check_views_compare.tcl $(VIEWS_COMPARE) $(VIEW).lef $(VIEWS_ANTENNA)

# The same compare on copies of the new abstract with one pin rectangle moved 2 um and with one antenna
# statement in a form that the check does not read, each of which must fail; the unchanged copy passes.
# It takes the abstract as it is and builds nothing, so VIEWS_COMPARE_NEW can name a committed one.
VIEWS_COMPARE_NEW ?= $(VIEW).lef
VIEWS_COMPARE_BAD_DIR ?= $(VIEWS_WORK)/compare_bad
VIEWS_COMPARE_BAD_PIN := s_axis_tvalid
VIEWS_COMPARE_RUN = tclsh scripts/check_views_compare.tcl $(VIEWS_COMPARE)

views-compare-bad:
	test -n "$(VIEWS_COMPARE)" || { echo "views-compare-bad: no abstract to compare with"; exit 1; }
	test -f $(VIEWS_COMPARE_NEW) || { echo "views-compare-bad: $(VIEWS_COMPARE_NEW) is missing"; exit 1; }
	rm -rf $(VIEWS_COMPARE_BAD_DIR)
	mkdir -p $(VIEWS_COMPARE_BAD_DIR)

	$(VIEWS_COMPARE_RUN) $(VIEWS_COMPARE_NEW) > $(VIEWS_COMPARE_BAD_DIR)/unchanged.log 2>&1 \
	  || { cat $(VIEWS_COMPARE_BAD_DIR)/unchanged.log; echo "views-compare-bad: the unchanged copy failed"; exit 1; }
	grep '^compare antenna' $(VIEWS_COMPARE_BAD_DIR)/unchanged.log

	awk '$$1 == "PIN" { pin = $$2 } $$1 == "END" && $$2 == pin { pin = "" } \
	  pin == "$(VIEWS_COMPARE_BAD_PIN)" && $$1 == "RECT" && !moved { $$3 = sprintf("%.3f", $$3 + 2); \
	  $$5 = sprintf("%.3f", $$5 + 2); moved = 1 } { print } END { exit !moved }' \
	  $(VIEWS_COMPARE_NEW) > $(VIEWS_COMPARE_BAD_DIR)/pin_moved.lef \
	  || { echo "views-compare-bad: no rectangle of pin $(VIEWS_COMPARE_BAD_PIN) to move"; exit 1; }
	if $(VIEWS_COMPARE_RUN) $(VIEWS_COMPARE_BAD_DIR)/pin_moved.lef > $(VIEWS_COMPARE_BAD_DIR)/pin_moved.log 2>&1; then \
	  echo "views-compare-bad: the copy with a moved pin passed"; exit 1; \
	fi
	grep -e '^compare pins' -e '^FAILED' $(VIEWS_COMPARE_BAD_DIR)/pin_moved.log
	grep -qx 'FAILED: compare pins' $(VIEWS_COMPARE_BAD_DIR)/pin_moved.log \
	  || { echo "views-compare-bad: the moved pin failed other checks than the pins"; exit 1; }

	sed '0,/ANTENNAGATEAREA/s//ANTENNASIZE/' $(VIEWS_COMPARE_NEW) > $(VIEWS_COMPARE_BAD_DIR)/unread.lef
	grep -q ANTENNASIZE $(VIEWS_COMPARE_BAD_DIR)/unread.lef
	if $(VIEWS_COMPARE_RUN) $(VIEWS_COMPARE_BAD_DIR)/unread.lef > $(VIEWS_COMPARE_BAD_DIR)/unread.log 2>&1; then \
	  echo "views-compare-bad: the copy with an unread antenna statement passed"; exit 1; \
	fi
	grep -e '^compare read' -e '^FAILED' $(VIEWS_COMPARE_BAD_DIR)/unread.log
	grep -qx 'FAILED: compare read' $(VIEWS_COMPARE_BAD_DIR)/unread.log \
	  || { echo "views-compare-bad: the unread antenna statement failed other checks than the read"; exit 1; }
	@echo "views-compare-bad: both bad copies failed where they must, and the unchanged copy passed"

.PHONY: views views-files views-check views-check-bad views-compare views-compare-bad
