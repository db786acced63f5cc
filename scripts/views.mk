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

# A faster grade's abstract against the committed one of the grade it replaces, which sign-off holds
# equal to the one built from its layout
VIEWS_COMPARE ?=

views-compare: views
	test -n "$(VIEWS_COMPARE)" || { echo "views-compare: no abstract to compare with"; exit 1; }
	tclsh scripts/check_views_compare.tcl $(VIEWS_COMPARE) $(VIEW).lef

.PHONY: views views-files views-check views-check-bad views-compare
