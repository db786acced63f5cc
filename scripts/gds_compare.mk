# Layer by layer XOR of the grade's final GDS against the start layout's GDS
#   make gds-compare GDS_COMPARE_REF=start.gds
#   make gds-compare-bad GDS_COMPARE_REF=start.gds

GDS_COMPARE_REF ?=
GDS_COMPARE_NEW ?= $(FLOW_RESULTS)/6_final.gds
GDS_COMPARE_LAYERS ?= Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3
GDS_COMPARE_BAD_LAYER ?= Activ
GDS_COMPARE_DIR = $(GRADE_BUILD)/gds_compare
GDS_COMPARE_PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python3)
GDS_COMPARE_RUN = $(GDS_COMPARE_PYTHON) scripts/gds_layer_compare.py --threads $(THREADS)

# $(call gds_compare_inputs,TARGET,FILES)
define gds_compare_inputs
	@test -n "$(GDS_COMPARE_REF)" || { echo "$(1): give the start layout's GDS as GDS_COMPARE_REF=FILE"; exit 1; }
	@test -n "$(GDS_COMPARE_PYTHON)" || { echo "$(1): no Python with the klayout module (PYTHON_EXE)"; exit 1; }
	@for file in $(2); do test -f $$file || { echo "$(1): $$file is missing"; exit 1; }; done
endef

# The changed pairs and the summary are shown, every pair is in layers.txt, and the changed masks are
# listed one a line in masks.txt.
gds-compare:
	$(call gds_compare_inputs,$@,$(GDS_COMPARE_REF) $(GDS_COMPARE_NEW))
	@rm -rf $(GDS_COMPARE_DIR)/final; mkdir -p $(GDS_COMPARE_DIR)/final
	@$(GDS_COMPARE_RUN) --list $(GDS_COMPARE_DIR)/final/masks.txt $(GDS_COMPARE_REF) $(GDS_COMPARE_NEW) $(TOP) \
	  $(GDS_COMPARE_LAYERS) > $(GDS_COMPARE_DIR)/final/layers.txt 2>&1; status=$$?; \
	grep -e ' changed ' -e '^changed masks:' -e '^ERROR' -e '^note' -e '^run time' -e '^verdict' \
	  $(GDS_COMPARE_DIR)/final/layers.txt; \
	if test $$status -eq 0; then echo "gds-compare: passed, see $(GDS_COMPARE_DIR)/final/layers.txt"; \
	else echo "gds-compare: FAILED, see $(GDS_COMPARE_DIR)/final/layers.txt"; exit 1; fi

# The same compare against a copy of the reference with one square added on a base layer, which must
# fail and name that layer
gds-compare-bad:
	$(call gds_compare_inputs,$@,$(GDS_COMPARE_REF))
	@rm -rf $(GDS_COMPARE_DIR)/bad; mkdir -p $(GDS_COMPARE_DIR)/bad
	@$(GDS_COMPARE_RUN) --write-bad $(GDS_COMPARE_BAD_LAYER) $(GDS_COMPARE_REF) $(GDS_COMPARE_DIR)/bad/bad.gds $(TOP) \
	  > $(GDS_COMPARE_DIR)/bad/copy.log 2>&1; status=$$?; cat $(GDS_COMPARE_DIR)/bad/copy.log; \
	  test $$status -eq 0 || { echo "gds-compare-bad: no copy written"; exit 1; }
	@$(GDS_COMPARE_RUN) $(GDS_COMPARE_REF) $(GDS_COMPARE_DIR)/bad/bad.gds $(TOP) $(GDS_COMPARE_LAYERS) \
	  > $(GDS_COMPARE_DIR)/bad/layers.txt 2>&1; status=$$?; \
	grep -e ' changed ' -e '^verdict' $(GDS_COMPARE_DIR)/bad/layers.txt; \
	if test $$status -eq 0; then echo "gds-compare-bad: the changed copy passed, wrongly"; exit 1; \
	elif test $$status -eq 1 && grep -q '^verdict: FAIL, layers outside the allowed list differ: $(GDS_COMPARE_BAD_LAYER)$$' \
	  $(GDS_COMPARE_DIR)/bad/layers.txt; then echo "gds-compare-bad: the changed copy failed on $(GDS_COMPARE_BAD_LAYER), as it should"; \
	else echo "gds-compare-bad: the compare failed, but not on $(GDS_COMPARE_BAD_LAYER) alone, see $(GDS_COMPARE_DIR)/bad/layers.txt"; \
	  exit 1; fi

.PHONY: gds-compare gds-compare-bad
